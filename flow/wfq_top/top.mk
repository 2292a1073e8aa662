TOP_CONFIG := $(abspath flow/wfq_top/config.mk)
TOP_BUILD := $(abspath build/flow/wfq_top)
TOP_RESULTS := $(TOP_BUILD)/results/asap7/wfq_top/base
TOP_ECO_RESULTS := $(TOP_BUILD)/results/asap7/wfq_top/eco
TOP_BACKEND := $(abspath flow/wfq_top/backend.mk)
TOP_PLATFORM := $(FLOW_HOME)/platforms/asap7
TOP_CORES ?= $(NUM_CORES)
# detailed routing and the ECO's route: 12 threads, pinned, since the top routes every signal net twice (route and ECO)
TOP_ROUTE_CORES ?= 12
TOP_RTL := $(shell $(MAKE) --no-print-directory -s -f $(TOP_CONFIG) -f scripts/print_var.mk print-VERILOG_FILES 2>/dev/null)

# Slice views come from the slice's newest routed database of the base flow or its timing ECO, with its parasitics
# and layout, else from its newest placed one. The functional ECO's layout (variant patch) has views of its own.
TOP_SLICE_RESULTS ?= $(abspath build/flow/wfq_slice/results/asap7/wfq_slice)
top_newest = $(firstword $(if $(1),$(shell ls -t $(1))))
TOP_SLICE_ROUTED := $(call top_newest,$(wildcard $(TOP_SLICE_RESULTS)/base/6_final.odb $(TOP_SLICE_RESULTS)/eco/6_final.odb))
TOP_SLICE_PLACED := $(call top_newest,$(wildcard $(TOP_SLICE_RESULTS)/base/3_place.odb $(TOP_SLICE_RESULTS)/base/3_3_place_gp.odb))
TOP_SLICE_ODB ?= $(or $(TOP_SLICE_ROUTED),$(TOP_SLICE_PLACED))
TOP_SLICE_SPEF ?= $(if $(TOP_SLICE_ROUTED),$(wildcard $(TOP_SLICE_ROUTED:.odb=.spef)))
TOP_SLICE_GDS ?= $(if $(TOP_SLICE_ROUTED),$(wildcard $(TOP_SLICE_ROUTED:.odb=.gds)))
TOP_SLICE_CLOCK_TREE ?= $(if $(filter 4_% 5_% 6_%,$(notdir $(TOP_SLICE_ODB))),1,0)
TOP_SLICE_VIEWS := $(TOP_BUILD)/slice
TOP_SLICE_VT ?= RVT LVT
TOP_SLICE_LEFS := $(foreach vt,$(TOP_SLICE_VT),$(TOP_PLATFORM)/lef/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_1x_220121a.lef) \
  $(TOP_PLATFORM)/lef/fakeram_256x64.lef \
  $(TOP_PLATFORM)/lef/fakeregfile_128x64.lef \
  $(TOP_PLATFORM)/lef/fakeregfile_64x64.lef
TOP_SLICE_MACRO_LIBS := $(TOP_PLATFORM)/lib/NLDM/fakeram_256x64.lib \
  $(TOP_PLATFORM)/lib/NLDM/fakeregfile_128x64.lib \
  $(TOP_PLATFORM)/lib/NLDM/fakeregfile_64x64.lib
top_slice_cell_libs = $(foreach vt,$(TOP_SLICE_VT),$(foreach group,AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib,$(TOP_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)))

# Edge at each slice's clock pin by corner, in ps. The views are written with it, and the top's clock stage
# holds every slice clock pin within it.
TOP_SLICE_CLOCK_EDGE := SS 40 TT 30 FF 25
# Slew limit at each slice data input by corner, in ps, written into the views (slice_views.tcl). One value for
# every corner: with 60, 45 and 35 ps (SS, TT, FF) the timing-driven placement stopped on RSZ-2008 (no wire step
# meets the limit) at a BUFx4f driving slice 7's egress_pull, and the slow corner's limit is the one that binds.
TOP_SLICE_DATA_SLEW := SS 80 TT 80 FF 80

TOP_SLICE_LEF := $(TOP_SLICE_VIEWS)/wfq_slice.lef
TOP_SLICE_LIB_SS := $(TOP_SLICE_VIEWS)/wfq_slice_SS.lib
TOP_SLICE_LIB_TT := $(TOP_SLICE_VIEWS)/wfq_slice_TT.lib
TOP_SLICE_LIB_FF := $(TOP_SLICE_VIEWS)/wfq_slice_FF.lib
TOP_SLICE_VIEW_FILES := $(TOP_SLICE_LEF) $(TOP_SLICE_LIB_SS) $(TOP_SLICE_LIB_TT) $(TOP_SLICE_LIB_FF)

# approved cells; the platform's own bars are repeated because a DONT_USE_CELLS
# on make's command line replaces them
TOP_DONT_USE = *x1p*_ASAP7* SDF* ICG* $$(tr '\n' ' ' < $(DONT_USE_LIST))

# A placed slice has no layout yet, so its cell is left empty in the top's GDS.
TOP_GDS_EMPTY = $(if $(TOP_SLICE_GDS),fake.*,(wfq_slice|fake.*))

TOP_ORFS = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(TOP_CONFIG) \
  WORK_HOME=$(TOP_BUILD) \
  NUM_CORES=$(TOP_CORES) \
  DONT_USE_CELLS="$(TOP_DONT_USE)" \
  TOP_SLICE_LEF=$(TOP_SLICE_LEF) \
  TOP_SLICE_LIB_SS=$(TOP_SLICE_LIB_SS) \
  TOP_SLICE_LIB_FF=$(TOP_SLICE_LIB_FF) \
  TOP_SLICE_CLOCK_EDGE="$(TOP_SLICE_CLOCK_EDGE)" \
  ADDITIONAL_GDS="$(TOP_SLICE_GDS)" \
  GDS_ALLOW_EMPTY="$(TOP_GDS_EMPTY)"

# input hashes, one a stage
$(TOP_BUILD)/views.hash: FORCE
	$(call hash_inputs,$(TOP_SLICE_ODB) $(TOP_SLICE_SPEF) flow/wfq_top/slice_views.tcl flow/wfq_top/slice_views.sdc,$(TOP_SLICE_VT) $(TOP_SLICE_CLOCK_TREE) $(TOP_SLICE_CLOCK_EDGE) $(TOP_SLICE_DATA_SLEW))

$(TOP_BUILD)/synth.hash: FORCE $(TOP_SLICE_LIB_SS)
	$(call hash_inputs,$(TOP_RTL) $(TOP_CONFIG) flow/wfq_top/wfq_top.sdc scripts/cell_list.py $(TOP_SLICE_LIB_SS) $(TOP_SLICE_LEF),$(FLOW_HOME))

$(TOP_BUILD)/floorplan.hash: FORCE $(TOP_SLICE_VIEW_FILES)
	$(call hash_inputs,$(TOP_CONFIG) $(wildcard flow/wfq_top/floorplan*.tcl) flow/wfq_top/pdn.tcl flow/common/scan_swap.tcl $(TOP_SLICE_VIEW_FILES),floorplan)

$(TOP_BUILD)/place.hash: FORCE
	$(call hash_inputs,$(TOP_CONFIG) flow/wfq_top/scan_stitch.tcl,place)

$(TOP_BUILD)/cts.hash: FORCE
	$(call hash_inputs,$(TOP_BACKEND) flow/wfq_top/wfq_top.sdc flow/wfq_top/cts_wire.tcl flow/wfq_top/cts_repair.tcl flow/wfq_top/clock_groups.tcl flow/wfq_top/slice_clocks.tcl flow/wfq_top/port_skew.tcl flow/common/eco_steps.tcl,cts $(TOP_SLICE_CLOCK_EDGE))

$(TOP_BUILD)/grt.hash: FORCE
	$(call hash_inputs,$(TOP_BACKEND) flow/wfq_top/grt_repair.tcl,grt)

$(TOP_BUILD)/route.hash: FORCE
	$(call hash_inputs,$(TOP_BACKEND),route)

$(TOP_BUILD)/final.hash: FORCE
	$(call hash_inputs,$(TOP_BACKEND) flow/wfq_top/final_layers.tcl $(TOP_SLICE_GDS),final)

$(TOP_BUILD)/eco_vt.hash: FORCE
	$(call hash_inputs,flow/common/eco_vt.tcl flow/common/eco_steps.tcl,eco_vt)

$(TOP_BUILD)/eco_ports.hash: FORCE
	$(call hash_inputs,flow/wfq_top/eco_ports.tcl flow/common/eco_steps.tcl,eco_ports)

$(TOP_BUILD)/eco.hash: FORCE
	$(call hash_inputs,$(TOP_BACKEND) flow/wfq_top/eco.tcl flow/common/eco_steps.tcl flow/wfq_top/final_layers.tcl $(TOP_SLICE_GDS),eco)

# stages
$(TOP_SLICE_VIEW_FILES) &: $(TOP_BUILD)/views.hash
	@test -n "$(TOP_SLICE_ODB)" || { echo "slice views: no placed slice database in $(TOP_SLICE_RESULTS)"; exit 1; }
	mkdir -p $(TOP_SLICE_VIEWS)
	for corner in SS TT FF; do \
	  SLICE_CORNER=$$corner SLICE_VIEWS_DIR=$(TOP_SLICE_VIEWS) SLICE_ODB=$(TOP_SLICE_ODB) \
	  SLICE_SPEF="$(TOP_SLICE_SPEF)" SLICE_CLOCK_TREE=$(TOP_SLICE_CLOCK_TREE) SLICE_CLOCK_EDGE="$(TOP_SLICE_CLOCK_EDGE)" SLICE_DATA_SLEW="$(TOP_SLICE_DATA_SLEW)" SLICE_VIEWS_SDC=$(abspath flow/wfq_top/slice_views.sdc) \
	  SLICE_LEFS="$(TOP_SLICE_LEFS)" SLICE_LIBS="$(call top_slice_cell_libs,$${corner}) $(TOP_SLICE_MACRO_LIBS)" \
	  openroad -exit -no_init -threads $(TOP_CORES) flow/wfq_top/slice_views.tcl \
	    > $(TOP_SLICE_VIEWS)/views_$$corner.log 2>&1 || exit 1; \
	done
	touch $(TOP_SLICE_VIEW_FILES)

# The views written afresh into a folder of their own, from the same slice layout, for the hand-off's comparison.
.PHONY: slice-views-fresh
slice-views-fresh:
	@test -n "$(TOP_SLICE_ODB)" && test -n "$(SLICE_VIEWS_FRESH)" || { echo "slice views: no database or folder"; exit 1; }
	rm -rf $(SLICE_VIEWS_FRESH)
	mkdir -p $(SLICE_VIEWS_FRESH)
	for corner in SS TT FF; do \
	  SLICE_CORNER=$$corner SLICE_VIEWS_DIR=$(SLICE_VIEWS_FRESH) SLICE_ODB=$(TOP_SLICE_ODB) \
	  SLICE_SPEF="$(TOP_SLICE_SPEF)" SLICE_CLOCK_TREE=$(TOP_SLICE_CLOCK_TREE) SLICE_CLOCK_EDGE="$(TOP_SLICE_CLOCK_EDGE)" SLICE_DATA_SLEW="$(TOP_SLICE_DATA_SLEW)" SLICE_VIEWS_SDC=$(abspath flow/wfq_top/slice_views.sdc) \
	  SLICE_LEFS="$(TOP_SLICE_LEFS)" SLICE_LIBS="$(call top_slice_cell_libs,$${corner}) $(TOP_SLICE_MACRO_LIBS)" \
	  openroad -exit -no_init -threads $(TOP_CORES) flow/wfq_top/slice_views.tcl \
	    > $(SLICE_VIEWS_FRESH)/views_$$corner.log 2>&1 || exit 1; \
	done

$(TOP_BUILD)/synth.done: $(TOP_BUILD)/synth.hash $(DONT_USE_LIST)
	$(TOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	$(PYTHON) scripts/audit_cells.py $(TOP_RESULTS)/1_2_yosys.v --top wfq_top --approved $(APPROVED_CELLS) \
	  --macro wfq_slice | tee $(TOP_BUILD)/synth_audit.txt
	touch $@

$(TOP_BUILD)/floorplan.done: $(TOP_BUILD)/synth.done $(TOP_BUILD)/floorplan.hash
	$(TOP_ORFS) do-floorplan
	touch $@

$(TOP_BUILD)/place.done: $(TOP_BUILD)/floorplan.done $(TOP_BUILD)/place.hash
	$(TOP_ORFS) do-place
	touch $@

$(TOP_BUILD)/cts.done: $(TOP_BUILD)/place.done $(TOP_BUILD)/cts.hash
	$(TOP_ORFS) do-cts
	touch $@

# global route alone, to be judged before the detailed route
$(TOP_BUILD)/grt.done: $(TOP_BUILD)/cts.done $(TOP_BUILD)/grt.hash
	$(TOP_ORFS) do-5_1_grt
	touch $@

$(TOP_BUILD)/route.done: $(TOP_BUILD)/grt.done $(TOP_BUILD)/route.hash
	$(TOP_ORFS) NUM_CORES=$(TOP_ROUTE_CORES) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

$(TOP_BUILD)/final.done: $(TOP_BUILD)/route.done $(TOP_BUILD)/final.hash
	$(TOP_ORFS) do-finish do-gds
	touch $@

# The timing ECO works on the finished layout and writes a flow variant of its
# own, which the final report and the GDS merge then finish like the base.
$(TOP_BUILD)/eco.done: $(TOP_BUILD)/final.done $(TOP_BUILD)/eco.hash
	$(TOP_ORFS) NUM_CORES=$(TOP_ROUTE_CORES) FLOW_VARIANT=eco TOP_ECO_SOURCE=$(TOP_RESULTS) \
	  RUN_SCRIPT=$(abspath flow/wfq_top/eco.tcl) RUN_LOG_NAME_STEM=6_0_eco run
	$(TOP_ORFS) FLOW_VARIANT=eco do-6_report do-gds
	cp $(TOP_ECO_RESULTS)/6_1_fill.sdc $(TOP_ECO_RESULTS)/6_final.sdc
	touch $@

# setup that the ECO's reroute leaves, by Vt swap on the routed layout (as at the slice)
$(TOP_BUILD)/eco_vt.done: $(TOP_BUILD)/eco.done $(TOP_BUILD)/eco_vt.hash $(APPROVED_CELLS)
	$(TOP_ORFS) FLOW_VARIANT=eco ECO_VT_APPROVED=$(abspath $(APPROVED_CELLS)) \
	  RUN_SCRIPT=$(abspath flow/common/eco_vt.tcl) RUN_LOG_NAME_STEM=6_0_eco_vt run
	$(TOP_ORFS) FLOW_VARIANT=eco do-6_report do-gds
	cp $(TOP_ECO_RESULTS)/6_1_fill.sdc $(TOP_ECO_RESULTS)/6_final.sdc
	touch $@

# setup on the ports' paths, which the common Vt step leaves alone for the slice's views, with hold kept
$(TOP_BUILD)/eco_ports.done: $(TOP_BUILD)/eco_vt.done $(TOP_BUILD)/eco_ports.hash $(APPROVED_CELLS)
	$(TOP_ORFS) FLOW_VARIANT=eco ECO_PORTS_APPROVED=$(abspath $(APPROVED_CELLS)) \
	  RUN_SCRIPT=$(abspath flow/wfq_top/eco_ports.tcl) RUN_LOG_NAME_STEM=6_0_eco_ports run
	$(TOP_ORFS) FLOW_VARIANT=eco do-6_report do-gds
	cp $(TOP_ECO_RESULTS)/6_1_fill.sdc $(TOP_ECO_RESULTS)/6_final.sdc
	touch $@

.PHONY: slice-views-top synth-top floorplan-top place-top cts-top grt-top route-top final-top eco-top early-top
slice-views-top: $(TOP_SLICE_VIEW_FILES)
synth-top: $(TOP_BUILD)/synth.done
floorplan-top: $(TOP_BUILD)/floorplan.done
place-top: $(TOP_BUILD)/place.done
cts-top: $(TOP_BUILD)/cts.done
grt-top: $(TOP_BUILD)/grt.done
route-top: $(TOP_BUILD)/route.done
final-top: $(TOP_BUILD)/final.done
eco-top: $(TOP_BUILD)/eco_ports.done

# the placed database when there is one, else the netlist
early-top:
	if [ -f $(TOP_RESULTS)/3_place.odb ]; then \
	  signoff run signoff/wfq_top.toml --early $(TOP_RESULTS)/3_place.odb; \
	else \
	  signoff run signoff/wfq_top.toml --early $(TOP_RESULTS)/1_2_yosys.v; \
	fi

# layout picture of the top's newest placed or routed database, the ECO's once it is finished
TOP_PICTURE := $(TOP_BUILD)/wfq_top.png
TOP_PICTURE_ODB = $(lastword $(wildcard $(addprefix $(TOP_RESULTS)/,3_3_place_gp.odb 3_place.odb 4_cts.odb 5_1_grt.odb 5_route.odb 6_final.odb) $(TOP_ECO_RESULTS)/6_final.odb))

.PHONY: picture-top
picture-top:
	PICTURE_ODB=$(TOP_PICTURE_ODB) PICTURE_BOXES=$(TOP_BUILD)/picture.txt \
	  openroad -no_init -no_splash -exit scripts/layout_boxes.tcl > $(TOP_BUILD)/picture.log
	klayout -zz -r scripts/layout_picture.py -rd boxes=$(TOP_BUILD)/picture.txt -rd png=$(TOP_PICTURE)
	@ls -l $(TOP_PICTURE)
include $(dir $(lastword $(MAKEFILE_LIST)))patch.mk
include $(dir $(lastword $(MAKEFILE_LIST)))spare.mk
include $(dir $(lastword $(MAKEFILE_LIST)))scrub.mk
include $(dir $(lastword $(MAKEFILE_LIST)))age.mk
