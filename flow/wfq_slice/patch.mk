# Functional ECO of the finished slice. The patched RTL (make eco-rtl) is synthesised with release 1.0's settings,
# eco_patch.py compares it with the finished layout and writes the edits, and eco_apply.tcl makes them on the layout
# in the flow variant "patch", which the final report and the GDS merge then finish like the others.
SLICE_PATCH_CONFIG := $(ROOT)/flow/wfq_slice/patch_config.mk
SLICE_PATCH_WORK := $(BUILD)/wfq_slice_patch
SLICE_PATCH_SYNTH := $(SLICE_PATCH_WORK)/results/asap7/wfq_slice/base
SLICE_PATCH_RESULTS := $(SLICE_WORK)/results/asap7/wfq_slice/patch
SLICE_PATCH_PREFIX := eco_s7
# setup margin of the patch's Vt step in ps: release 1.0's slice reads +5.87 ps at SS, and the patch may be no worse
SLICE_PATCH_VT_MARGIN := 6
SLICE_PATCH_LIBERTY := $(FLOW_HOME)/platforms/asap7/lib/NLDM/*_RVT_TT_*.lib* \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/*_LVT_TT_*.lib* $(FLOW_HOME)/platforms/asap7/lib/NLDM/*_SLVT_TT_*.lib*
SLICE_PATCH_ORFS = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(SLICE_PATCH_CONFIG) WORK_HOME=$(SLICE_PATCH_WORK) NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS="$$(tr '\n' ' ' < $(DONT_USE_LIST))"

$(SLICE_PATCH_WORK)/synth.hash: FORCE
	$(call hash_inputs,build/eco/rtl.hash $(SLICE_PATCH_CONFIG) $(SLICE_CONFIG) designs/wfq_slice.json \
	  flow/wfq_slice/wfq_slice.sdc scripts/cell_list.py,$(FLOW_HOME))

$(SLICE_PATCH_WORK)/synth.done: build/eco/rtl.done $(SLICE_PATCH_WORK)/synth.hash $(DONT_USE_LIST)
	rm -rf $(SLICE_PATCH_WORK)/results $(SLICE_PATCH_WORK)/logs $(SLICE_PATCH_WORK)/objects
	$(SLICE_PATCH_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	$(PYTHON) scripts/audit_cells.py $(SLICE_PATCH_SYNTH)/1_2_yosys.v --top wfq_slice --approved $(APPROVED_CELLS) \
	  --macro fakeram_256x64 --macro fakeregfile_128x64 --macro fakeregfile_64x64 | tee $(SLICE_PATCH_WORK)/synth_audit.txt
	touch $@

$(SLICE_WORK)/patch.hash: FORCE
	$(call hash_inputs,flow/wfq_slice/eco_patch.py flow/wfq_slice/eco_apply.tcl flow/wfq_slice/eco_route.tcl flow/wfq_slice/eco_repair.tcl flow/common/eco_steps.tcl flow/common/eco_vt.tcl eco/twins,patch $(SLICE_PATCH_VT_MARGIN))

# The edits are computed from release 1.0's finished layout (after the Vt step) and the patched synthesis; the
# script stops unless the patched netlist equals the synthesis at every register, macro pin and output on fresh
# random values. eco/twins names, for each new register, the old one whose value it holds wherever the patch
# changes nothing. The routed layout then takes the same Vt step as release 1.0's for any setup that the route
# leaves under 5 ps; it changes no wire and leaves the ports' paths alone.
$(SLICE_WORK)/patch.done: $(SLICE_WORK)/eco_vt.done $(SLICE_PATCH_WORK)/synth.done $(SLICE_WORK)/patch.hash
	mkdir -p $(SLICE_WORK)/patch
	openroad -python -exit flow/wfq_slice/eco_patch.py --layout $(SLICE_ECO_RESULTS)/6_final.odb \
	  --synth $(SLICE_PATCH_SYNTH)/1_synth.odb --liberty $(SLICE_PATCH_LIBERTY) \
	  $$(awk '!/^#/ && NF == 2 { printf " --twin %s=%s", $$1, $$2 }' eco/twins) \
	  --hold scan_en=0 --ignore 'port:scan_out*' --prefix $(SLICE_PATCH_PREFIX) \
	  --tcl $(SLICE_WORK)/patch/patch.tcl --report $(SLICE_WORK)/patch/patch.txt
	rm -rf $(SLICE_PATCH_RESULTS)
	$(SLICE_ORFS) NUM_CORES=$(ROUTE_CORES) FLOW_VARIANT=patch ECO_SOURCE=$(SLICE_ECO_RESULTS) \
	  ECO_PATCH_TCL=$(SLICE_WORK)/patch/patch.tcl \
	  RUN_SCRIPT=$(ROOT)/flow/wfq_slice/eco_apply.tcl RUN_LOG_NAME_STEM=6_0_patch run
	$(SLICE_ORFS) NUM_CORES=$(ROUTE_CORES) FLOW_VARIANT=patch \
	  RUN_SCRIPT=$(ROOT)/flow/wfq_slice/eco_repair.tcl RUN_LOG_NAME_STEM=6_0_patch_repair run
	$(SLICE_ORFS) FLOW_VARIANT=patch do-6_report
	cp $(SLICE_PATCH_RESULTS)/6_1_fill.sdc $(SLICE_PATCH_RESULTS)/6_final.sdc
	$(SLICE_ORFS) FLOW_VARIANT=patch ECO_VT_APPROVED=$(abspath $(APPROVED_CELLS)) ECO_VT_MARGIN=$(SLICE_PATCH_VT_MARGIN) \
	  RUN_SCRIPT=$(ROOT)/flow/common/eco_vt.tcl RUN_LOG_NAME_STEM=6_0_patch_vt run
	$(SLICE_ORFS) FLOW_VARIANT=patch do-6_report do-gds
	cp $(SLICE_PATCH_RESULTS)/6_1_fill.sdc $(SLICE_PATCH_RESULTS)/6_final.sdc
	$(SLICE_PATCH_COMPARE) --layout $(SLICE_PATCH_RESULTS)/6_final.odb --report $(SLICE_WORK)/patch/compare.txt
	touch $@

# the finished ECO layout against the patched synthesis, by simulation at every register, macro pin and output
SLICE_PATCH_COMPARE = openroad -python -exit flow/wfq_slice/eco_patch.py --compare \
  --synth $(SLICE_PATCH_SYNTH)/1_synth.odb --liberty $(SLICE_PATCH_LIBERTY) --hold scan_en=0 --ignore 'port:scan_out*'

# the comparison must fail on release 1.0's finished layout, which lacks the patch
.PHONY: patch-compare-test
patch-compare-test: $(SLICE_PATCH_WORK)/synth.done
	@mkdir -p $(SLICE_WORK)/patch
	$(call expect_failure,patch-compare-test,$(SLICE_PATCH_COMPARE) --layout $(SLICE_ECO_RESULTS)/6_final.odb \
	  --report $(SLICE_WORK)/patch/compare_test.txt,$(SLICE_WORK)/patch/compare_test.log,^failure: reg:u_enqueue/.* differs)

.PHONY: synth-slice-patch patch-slice
synth-slice-patch: $(SLICE_PATCH_WORK)/synth.done
patch-slice: $(SLICE_WORK)/patch.done

# the ECO slice with its new cells and new flops marked
SLICE_PATCH_PICTURE := $(SLICE_WORK)/wfq_slice_patch.png
.PHONY: picture-slice-patch
picture-slice-patch: $(SLICE_WORK)/patch.done
	PICTURE_ODB=$(SLICE_PATCH_RESULTS)/6_final.odb PICTURE_BOXES=$(SLICE_WORK)/picture_patch.txt \
	  PICTURE_MARK="$(SLICE_PATCH_PREFIX)_* $$(awk '!/^#/ && NF == 2 { print $$1 }' eco/twins)" \
	  openroad -no_init -no_splash -exit scripts/layout_boxes.tcl > $(SLICE_WORK)/picture_patch.log
	@grep "cells marked" $(SLICE_WORK)/picture_patch.log
	klayout -zz -r scripts/layout_picture.py -rd boxes=$(SLICE_WORK)/picture_patch.txt -rd png=$(SLICE_PATCH_PICTURE)
	@ls -l $(SLICE_PATCH_PICTURE)
