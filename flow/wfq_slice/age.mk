# Release 1.4: functional ECO of release 1.3's finished slice with the flow ages (eco/age/age.patch).
SLICE_AGE_CONFIG := $(ROOT)/flow/wfq_slice/age_config.mk
SLICE_AGE_WORK := $(BUILD)/wfq_slice_age
SLICE_AGE_SYNTH := $(SLICE_AGE_WORK)/results/asap7/wfq_slice/base
SLICE_AGE_ORFS = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(SLICE_AGE_CONFIG) WORK_HOME=$(SLICE_AGE_WORK) NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS="$$(tr '\n' ' ' < $(DONT_USE_LIST))"

$(SLICE_AGE_WORK)/synth.hash: FORCE
	$(call hash_inputs,build/eco_age/rtl.hash $(SLICE_AGE_CONFIG) $(SLICE_CONFIG) designs/wfq_slice.json \
	  flow/wfq_slice/wfq_slice.sdc scripts/cell_list.py,$(FLOW_HOME))

$(SLICE_AGE_WORK)/synth.done: build/eco_age/rtl.done $(SLICE_AGE_WORK)/synth.hash $(DONT_USE_LIST)
	rm -rf $(SLICE_AGE_WORK)/results $(SLICE_AGE_WORK)/logs $(SLICE_AGE_WORK)/objects
	$(SLICE_AGE_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	$(PYTHON) scripts/audit_cells.py $(SLICE_AGE_SYNTH)/1_2_yosys.v --top wfq_slice --approved $(APPROVED_CELLS) \
	  --macro fakeram_256x64 --macro fakeregfile_128x64 --macro fakeregfile_64x64 | tee $(SLICE_AGE_WORK)/synth_audit.txt
	touch $@

.PHONY: synth-slice-age
synth-slice-age: $(SLICE_AGE_WORK)/synth.done

SLICE_AGE_RESULTS := $(SLICE_WORK)/results/asap7/wfq_slice/age
SLICE_AGE_REPORTS := $(SLICE_WORK)/reports/asap7/wfq_slice/age
# Free areas around the enqueue that take the age flops and their logic (x1 y1 x2 y2 in um): the band above it,
# between the flow-state banks, and the strips beside the banks' inner edges.
SLICE_AGE_AREAS := 10.0 280.5 64.4 303.2; 57.0 262.0 64.4 280.5; 60.0 236.0 64.4 262.0; 10.0 236.0 14.5 280.5
SLICE_AGE_VT_MARGIN := 6
# setup margin in ps of the stage's repair on wires estimated from the placement, ahead of the route, and the hold
# margin in ps below which the hold step on the routed layout mends an old net's endpoint (a new net's: 21 ps)
SLICE_AGE_SETUP_MARGIN := 30
SLICE_AGE_OLD_HOLD_MARGIN := 10
# setup margin in ps of the repair on the routed layout's extraction
SLICE_AGE_ROUTED_SETUP_MARGIN := 10
SLICE_AGE_PATCH_ARGS = --synth $(SLICE_AGE_SYNTH)/1_synth.odb --liberty $(SLICE_PATCH_LIBERTY) \
  $$(awk '!/^\#/ && NF == 2 { printf " --twin %s=%s", $$1, $$2 }' eco/age/twins) \
  $$(awk '!/^\#/ && NF == 2 { printf " --removed %s=%s", $$1, $$2 }' eco/age/removed) \
  $$(awk '!/^\#/ && NF == 1 { printf " --differ %s", $$1 }' eco/age/differ) \
  --hold scan_en=0 --ignore 'port:scan_out*'

$(SLICE_WORK)/age.hash: FORCE
	$(call hash_inputs,flow/wfq_slice/eco_patch.py flow/wfq_slice/eco_age_patch.py flow/wfq_slice/age_apply.tcl flow/wfq_slice/age_timing.tcl flow/wfq_slice/age_reroute.tcl flow/wfq_slice/eco_route.tcl flow/common/eco_steps.tcl flow/common/eco_vt.tcl eco/age/twins eco/age/removed eco/age/differ,age $(SLICE_AGE_VT_MARGIN) $(SLICE_AGE_SETUP_MARGIN) $(SLICE_AGE_OLD_HOLD_MARGIN) $(SLICE_AGE_ROUTED_SETUP_MARGIN) $(SLICE_AGE_AREAS))

# The edits are computed from release 1.3's finished slice and the synthesis with the ages, and the script stops
# unless the patched netlist equals the synthesis at every register, macro pin and output on fresh random values.
# age_apply.tcl makes them, places the age flops over the free areas around the enqueue, gives them clock leaves,
# scan-enable buffers and four chain segments of their own, buffers the nets that gained many loads, repairs slew,
# setup and hold of the new logic on estimated wires, and routes with the wires of nets away from the new cells kept;
# where that leaves markers, every signal net is routed again. age_timing.tcl mends hold on the routed layout's
# extraction, and the layout then takes the same Vt step as release 1.3's.
# Where the last route left markers in the stage's DRC report, every signal net is routed again (age_reroute.tcl): after
# the patch's route, and after the hold step's route if that step changed the layout (6_0_patch_timing.routed).
age_reroute = if $(2) grep -q '^violation type' $(SLICE_AGE_REPORTS)/6_0_patch_drc.rpt; then \
	  $(SLICE_ORFS) NUM_CORES=$(ROUTE_CORES) FLOW_VARIANT=age \
	    RUN_SCRIPT=$(ROOT)/flow/wfq_slice/age_reroute.tcl RUN_LOG_NAME_STEM=$(1) run; \
	else \
	  echo "age reroute: no markers in the route's DRC report, nothing is routed again"; \
	fi

# the Vt step for setup (release 1.3's), once after the first hold step and once after the second
SLICE_AGE_VT = $(SLICE_ORFS) FLOW_VARIANT=age ECO_VT_APPROVED=$(abspath $(APPROVED_CELLS)) ECO_VT_MARGIN=$(SLICE_AGE_VT_MARGIN) \
	  RUN_SCRIPT=$(ROOT)/flow/common/eco_vt.tcl RUN_LOG_NAME_STEM=6_0_patch_vt run

$(SLICE_WORK)/age.done: $(SLICE_WORK)/scrub.done $(SLICE_AGE_WORK)/synth.done $(SLICE_WORK)/age.hash
	mkdir -p $(SLICE_WORK)/age
	openroad -python -exit flow/wfq_slice/eco_age_patch.py --layout $(SLICE_SCRUB_RESULTS)/6_final.odb \
	  $(SLICE_AGE_PATCH_ARGS) --prefix eco_age --tcl $(SLICE_WORK)/age/patch.tcl --report $(SLICE_WORK)/age/patch.txt
	rm -rf $(SLICE_AGE_RESULTS) $(SLICE_AGE_REPORTS)
	$(SLICE_ORFS) NUM_CORES=$(ROUTE_CORES) FLOW_VARIANT=age ECO_SOURCE=$(SLICE_SCRUB_RESULTS) \
	  AGE_PATCH_EDITS=$(SLICE_WORK)/age/patch.tcl "AGE_AREAS=$(SLICE_AGE_AREAS)" AGE_SETUP_MARGIN=$(SLICE_AGE_SETUP_MARGIN) \
	  RUN_SCRIPT=$(ROOT)/flow/wfq_slice/age_apply.tcl RUN_LOG_NAME_STEM=6_0_patch run
	$(call age_reroute,6_0_patch_reroute)
	$(SLICE_ORFS) FLOW_VARIANT=age do-6_report
	cp $(SLICE_AGE_RESULTS)/6_1_fill.sdc $(SLICE_AGE_RESULTS)/6_final.sdc
	$(SLICE_ORFS) NUM_CORES=$(ROUTE_CORES) FLOW_VARIANT=age AGE_OLD_HOLD_MARGIN=$(SLICE_AGE_OLD_HOLD_MARGIN) \
	  AGE_ROUTED_SETUP_MARGIN=$(SLICE_AGE_ROUTED_SETUP_MARGIN) \
	  RUN_SCRIPT=$(ROOT)/flow/wfq_slice/age_timing.tcl RUN_LOG_NAME_STEM=6_0_patch_timing run
	$(call age_reroute,6_0_patch_timing_reroute,test -f $(SLICE_AGE_REPORTS)/6_0_patch_timing.routed &&)
	$(SLICE_ORFS) FLOW_VARIANT=age do-6_report
	cp $(SLICE_AGE_RESULTS)/6_1_fill.sdc $(SLICE_AGE_RESULTS)/6_final.sdc
	$(SLICE_AGE_VT)
	$(SLICE_ORFS) FLOW_VARIANT=age do-6_report
	cp $(SLICE_AGE_RESULTS)/6_1_fill.sdc $(SLICE_AGE_RESULTS)/6_final.sdc
	$(SLICE_ORFS) NUM_CORES=$(ROUTE_CORES) FLOW_VARIANT=age AGE_OLD_HOLD_MARGIN=$(SLICE_AGE_OLD_HOLD_MARGIN) \
	  AGE_TIMING_SETUP=0 AGE_TIMING_ROUTE=near RUN_SCRIPT=$(ROOT)/flow/wfq_slice/age_timing.tcl RUN_LOG_NAME_STEM=6_0_patch_hold run
	$(call age_reroute,6_0_patch_hold_reroute,test -f $(SLICE_AGE_REPORTS)/6_0_patch_timing.routed &&)
	$(SLICE_ORFS) FLOW_VARIANT=age do-6_report
	cp $(SLICE_AGE_RESULTS)/6_1_fill.sdc $(SLICE_AGE_RESULTS)/6_final.sdc
	$(SLICE_AGE_VT)
	$(SLICE_ORFS) FLOW_VARIANT=age do-6_report do-gds
	cp $(SLICE_AGE_RESULTS)/6_1_fill.sdc $(SLICE_AGE_RESULTS)/6_final.sdc
	$(SLICE_AGE_COMPARE) --layout $(SLICE_AGE_RESULTS)/6_final.odb --report $(SLICE_WORK)/age/compare.txt
	$(SLICE_AGE_FROZEN)
	touch $@

# the finished layout against the synthesis with the ages, by simulation at every register, macro pin and output
SLICE_AGE_COMPARE = openroad -python -exit flow/wfq_slice/eco_patch.py --compare \
  --synth $(SLICE_AGE_SYNTH)/1_synth.odb --liberty $(SLICE_PATCH_LIBERTY) --hold scan_en=0 --ignore 'port:scan_out*'

# the comparison must fail on release 1.3's finished slice, which has no ages
.PHONY: age-compare-test
age-compare-test: $(SLICE_AGE_WORK)/synth.done $(SLICE_WORK)/scrub.done
	@mkdir -p $(SLICE_WORK)/age
	$(call expect_failure,age-compare-test,$(SLICE_AGE_COMPARE) --layout $(SLICE_SCRUB_RESULTS)/6_final.odb \
	  --report $(SLICE_WORK)/age/compare_test.txt,$(SLICE_WORK)/age/compare_test.log,^failure: macro:u_enqueue/g_bank.*u_flow_state/u_macro/.* differs)

# the sign-off's [frozen] table, from the patch's report; signoff/wfq_slice_age_frozen.toml is its committed copy
SLICE_AGE_FROZEN_START := build/flow/wfq_slice/results/asap7/wfq_slice/scrub/6_final.odb
SLICE_AGE_FROZEN = $(PYTHON) flow/wfq_slice/age_frozen.py $(SLICE_WORK)/age/patch.txt $(SLICE_AGE_REPORTS)/6_0_patch_moved.txt \
  $(SLICE_AGE_FROZEN_START) $(SLICE_WORK)/age/frozen.toml
.PHONY: age-frozen
age-frozen: $(SLICE_WORK)/age.done
	$(SLICE_AGE_FROZEN)
	cmp $(SLICE_WORK)/age/frozen.toml signoff/wfq_slice_age_frozen.toml

.PHONY: age-slice
age-slice: $(SLICE_WORK)/age.done

# the slice of release 1.4 with the ages' new cells and flops marked
SLICE_AGE_PICTURE := $(SLICE_WORK)/wfq_slice_age.png
.PHONY: picture-slice-age
picture-slice-age: $(SLICE_WORK)/age.done
	PICTURE_ODB=$(SLICE_AGE_RESULTS)/6_final.odb PICTURE_BOXES=$(SLICE_WORK)/picture_age.txt \
	  PICTURE_MARK="eco_age_* u_enqueue/age_* u_enqueue/stage1_aged* u_enqueue/time_bit_q*" \
	  openroad -no_init -no_splash -exit scripts/layout_boxes.tcl > $(SLICE_WORK)/picture_age.log
	@grep "cells marked" $(SLICE_WORK)/picture_age.log
	klayout -zz -r scripts/layout_picture.py -rd boxes=$(SLICE_WORK)/picture_age.txt -rd png=$(SLICE_AGE_PICTURE)
	@ls -l $(SLICE_AGE_PICTURE)
