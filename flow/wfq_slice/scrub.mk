# Release 1.3: functional ECO of release 1.1's finished slice with the scrub's force rule (eco/scrub/scrub_force.patch).
# The mended RTL (make eco-scrub-rtl) is synthesised with release 1.0's settings, eco_patch.py compares it with
# release 1.1's finished layout and writes the edits, and eco_apply.tcl makes them on that layout in the flow variant
# "scrub", which the repair, the Vt step, the final report and the GDS merge then finish as in release 1.1.
SLICE_SCRUB_CONFIG := $(ROOT)/flow/wfq_slice/scrub_config.mk
SLICE_SCRUB_WORK := $(BUILD)/wfq_slice_scrub
SLICE_SCRUB_SYNTH := $(SLICE_SCRUB_WORK)/results/asap7/wfq_slice/base
SLICE_SCRUB_RESULTS := $(SLICE_WORK)/results/asap7/wfq_slice/scrub
SLICE_SCRUB_REPORTS := $(SLICE_WORK)/reports/asap7/wfq_slice/scrub
SLICE_SCRUB_PREFIX := eco_scrub
SLICE_SCRUB_TWINS := eco/scrub/twins
# setup margin of the Vt step in ps, as for release 1.1's patch
SLICE_SCRUB_VT_MARGIN := 6
SLICE_SCRUB_ORFS = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(SLICE_SCRUB_CONFIG) WORK_HOME=$(SLICE_SCRUB_WORK) NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS="$$(tr '\n' ' ' < $(DONT_USE_LIST))"

$(SLICE_SCRUB_WORK)/synth.hash: FORCE
	$(call hash_inputs,build/eco_scrub/rtl.hash $(SLICE_SCRUB_CONFIG) $(SLICE_CONFIG) designs/wfq_slice.json \
	  flow/wfq_slice/wfq_slice.sdc scripts/cell_list.py,$(FLOW_HOME))

$(SLICE_SCRUB_WORK)/synth.done: build/eco_scrub/rtl.done $(SLICE_SCRUB_WORK)/synth.hash $(DONT_USE_LIST)
	rm -rf $(SLICE_SCRUB_WORK)/results $(SLICE_SCRUB_WORK)/logs $(SLICE_SCRUB_WORK)/objects
	$(SLICE_SCRUB_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	$(PYTHON) scripts/audit_cells.py $(SLICE_SCRUB_SYNTH)/1_2_yosys.v --top wfq_slice --approved $(APPROVED_CELLS) \
	  --macro fakeram_256x64 --macro fakeregfile_128x64 --macro fakeregfile_64x64 | tee $(SLICE_SCRUB_WORK)/synth_audit.txt
	touch $@

.PHONY: synth-slice-scrub
synth-slice-scrub: $(SLICE_SCRUB_WORK)/synth.done

$(SLICE_WORK)/scrub.hash: FORCE
	$(call hash_inputs,flow/wfq_slice/eco_patch.py flow/wfq_slice/eco_apply.tcl flow/wfq_slice/eco_route.tcl flow/wfq_slice/eco_repair.tcl flow/common/eco_steps.tcl flow/common/eco_vt.tcl flow/wfq_slice/scrub_edits.tcl $(SLICE_SCRUB_TWINS),scrub $(SLICE_SCRUB_VT_MARGIN))

# The edits are computed from release 1.1's finished slice and the mended synthesis, and the script stops unless the
# patched netlist equals the synthesis at every register, macro pin and output on fresh random values. eco/scrub/twins
# names, for each new register, the register of release 1.1 whose value it stands for where the mend changes nothing
# and whose clock leaf, scan-enable leaf and chain place it takes. scrub_edits.tcl makes the edits and moves the new
# cells' reset off the rst_n port's net. The repair runs only where the route left markers,
# because eco_repair.tcl stops on a report without any (its early return lies outside a procedure). The routed layout
# then takes the same Vt step as release 1.1's.
$(SLICE_WORK)/scrub.done: $(SLICE_WORK)/patch.done $(SLICE_SCRUB_WORK)/synth.done $(SLICE_WORK)/scrub.hash
	mkdir -p $(SLICE_WORK)/scrub
	openroad -python -exit flow/wfq_slice/eco_patch.py --layout $(SLICE_PATCH_RESULTS)/6_final.odb \
	  --synth $(SLICE_SCRUB_SYNTH)/1_synth.odb --liberty $(SLICE_PATCH_LIBERTY) \
	  $$(awk '!/^#/ && NF == 2 { printf " --twin %s=%s", $$1, $$2 }' $(SLICE_SCRUB_TWINS)) \
	  --hold scan_en=0 --ignore 'port:scan_out*' --prefix $(SLICE_SCRUB_PREFIX) \
	  --tcl $(SLICE_WORK)/scrub/patch.tcl --report $(SLICE_WORK)/scrub/patch.txt
	rm -rf $(SLICE_SCRUB_RESULTS)
	$(SLICE_ORFS) NUM_CORES=$(ROUTE_CORES) FLOW_VARIANT=scrub ECO_SOURCE=$(SLICE_PATCH_RESULTS) \
	  ECO_PATCH_TCL=$(ROOT)/flow/wfq_slice/scrub_edits.tcl SCRUB_PATCH_EDITS=$(SLICE_WORK)/scrub/patch.tcl \
	  RUN_SCRIPT=$(ROOT)/flow/wfq_slice/eco_apply.tcl RUN_LOG_NAME_STEM=6_0_patch run
	if grep -q '^violation type' $(SLICE_SCRUB_REPORTS)/6_0_patch_drc.rpt; then \
	  $(SLICE_ORFS) NUM_CORES=$(ROUTE_CORES) FLOW_VARIANT=scrub \
	    RUN_SCRIPT=$(ROOT)/flow/wfq_slice/eco_repair.tcl RUN_LOG_NAME_STEM=6_0_patch_repair run; \
	else \
	  echo "eco repair: no markers in the route's DRC report, the repair does not run"; \
	fi
	$(SLICE_ORFS) FLOW_VARIANT=scrub do-6_report
	cp $(SLICE_SCRUB_RESULTS)/6_1_fill.sdc $(SLICE_SCRUB_RESULTS)/6_final.sdc
	$(SLICE_ORFS) FLOW_VARIANT=scrub ECO_VT_APPROVED=$(abspath $(APPROVED_CELLS)) ECO_VT_MARGIN=$(SLICE_SCRUB_VT_MARGIN) \
	  RUN_SCRIPT=$(ROOT)/flow/common/eco_vt.tcl RUN_LOG_NAME_STEM=6_0_patch_vt run
	$(SLICE_ORFS) FLOW_VARIANT=scrub do-6_report do-gds
	cp $(SLICE_SCRUB_RESULTS)/6_1_fill.sdc $(SLICE_SCRUB_RESULTS)/6_final.sdc
	$(SLICE_SCRUB_COMPARE) --layout $(SLICE_SCRUB_RESULTS)/6_final.odb --report $(SLICE_WORK)/scrub/compare.txt
	touch $@

# the finished layout against the mended synthesis, by simulation at every register, macro pin and output
SLICE_SCRUB_COMPARE = openroad -python -exit flow/wfq_slice/eco_patch.py --compare \
  --synth $(SLICE_SCRUB_SYNTH)/1_synth.odb --liberty $(SLICE_PATCH_LIBERTY) --hold scan_en=0 --ignore 'port:scan_out*'

# the comparison must fail on release 1.1's finished slice, which lacks the mend
.PHONY: scrub-compare-test
scrub-compare-test: $(SLICE_SCRUB_WORK)/synth.done $(SLICE_WORK)/patch.done
	@mkdir -p $(SLICE_WORK)/scrub
	$(call expect_failure,scrub-compare-test,$(SLICE_SCRUB_COMPARE) --layout $(SLICE_PATCH_RESULTS)/6_final.odb \
	  --report $(SLICE_WORK)/scrub/compare_test.txt,$(SLICE_WORK)/scrub/compare_test.log,^failure: macro:u_enqueue/g_bank.*u_flow_state/u_macro/.* differs)

.PHONY: scrub-slice
scrub-slice: $(SLICE_WORK)/scrub.done

# the slice of release 1.3 with the mend's new cells and flops marked
SLICE_SCRUB_PICTURE := $(SLICE_WORK)/wfq_slice_scrub.png
.PHONY: picture-slice-scrub
picture-slice-scrub: $(SLICE_WORK)/scrub.done
	PICTURE_ODB=$(SLICE_SCRUB_RESULTS)/6_final.odb PICTURE_BOXES=$(SLICE_WORK)/picture_scrub.txt \
	  PICTURE_MARK="$(SLICE_SCRUB_PREFIX)_* u_enqueue/u_scrub/pass_time* u_enqueue/u_scrub/previous_pass_time* u_enqueue/u_scrub/time_moved*" \
	  openroad -no_init -no_splash -exit scripts/layout_boxes.tcl > $(SLICE_WORK)/picture_scrub.log
	@grep "cells marked" $(SLICE_WORK)/picture_scrub.log
	klayout -zz -r scripts/layout_picture.py -rd boxes=$(SLICE_WORK)/picture_scrub.txt -rd png=$(SLICE_SCRUB_PICTURE)
	@ls -l $(SLICE_SCRUB_PICTURE)
