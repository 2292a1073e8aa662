SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := place-slice

export FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
NUM_CORES := 4
# detailed routing is most of a slice's run; it alone takes eight threads
ROUTE_CORES := 8
ROOT := $(CURDIR)
BUILD := $(ROOT)/build/flow

# approved cells
CELLS_DIR := $(BUILD)/cells
CELL_LIBRARIES := $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/*.lib*))
APPROVED_CELLS := $(CELLS_DIR)/approved_cells.txt
DONT_USE_LIST := $(CELLS_DIR)/dont_use_cells.txt

# Stages rerun when the content of their inputs changes. Each stamp holds a hash of its inputs and is rewritten only
# when that hash changes, because a fresh checkout gives every file a new date.
define hash_inputs
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo "$(2)"; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $(notdir $@)"; fi
endef

.PHONY: FORCE
FORCE:

$(CELLS_DIR)/cells.hash: FORCE
	$(call hash_inputs,scripts/cell_list.py,$(notdir $(CELL_LIBRARIES)))

$(APPROVED_CELLS) $(DONT_USE_LIST) &: $(CELLS_DIR)/cells.hash
	$(PYTHON) scripts/cell_list.py --out-dir $(CELLS_DIR)

.PHONY: cells
cells: $(APPROVED_CELLS) $(DONT_USE_LIST)

# cell audit, seen to fail on a netlist that breaks the list
.PHONY: audit-test
audit-test: $(APPROVED_CELLS)
	@if $(PYTHON) scripts/audit_cells.py tests/cases/audit_bad_netlist.v --approved $(APPROVED_CELLS); then \
	  echo "audit-test: FAIL, the audit passed a netlist with barred cells"; exit 1; \
	else \
	  echo "audit-test: PASS, the audit rejected the bad netlist"; \
	fi

# slice flow on ORFS
SLICE_CONFIG := $(ROOT)/flow/wfq_slice/config.mk
SLICE_WORK := $(BUILD)/wfq_slice
SLICE_RESULTS := $(SLICE_WORK)/results/asap7/wfq_slice/base
SLICE_ECO_RESULTS := $(SLICE_WORK)/results/asap7/wfq_slice/eco
SLICE_LOGS := $(SLICE_WORK)/logs/asap7/wfq_slice/base
SLICE_RTL := $(shell $(MAKE) --no-print-directory -s -f $(SLICE_CONFIG) -f scripts/print_var.mk print-VERILOG_FILES 2>/dev/null)
# The flow's steps are named as goals of one call, which a parallel make would start side by side: keep it serial.
SLICE_ORFS = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(SLICE_CONFIG) WORK_HOME=$(SLICE_WORK) NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS="$$(tr '\n' ' ' < $(DONT_USE_LIST))"

$(SLICE_WORK)/synth.hash: FORCE
	$(call hash_inputs,$(SLICE_RTL) $(SLICE_CONFIG) designs/wfq_slice.json flow/wfq_slice/wfq_slice.sdc scripts/cell_list.py,$(FLOW_HOME))

$(SLICE_WORK)/floorplan.hash: FORCE
	$(call hash_inputs,$(SLICE_CONFIG) $(addprefix flow/wfq_slice/,floorplan_size.tcl macros.tcl pdn.tcl) flow/common/scan_swap.tcl,floorplan)

$(SLICE_WORK)/place.hash: FORCE
	$(call hash_inputs,$(SLICE_CONFIG) flow/wfq_slice/pins.tcl flow/common/scan_stitch.tcl,place)

$(SLICE_WORK)/cts.hash: FORCE
	$(call hash_inputs,flow/wfq_slice/backend.mk flow/wfq_slice/pre_cts.tcl flow/common/macro_clocks_detach.tcl flow/common/post_cts.tcl,cts)

$(SLICE_WORK)/route.hash: FORCE
	$(call hash_inputs,flow/wfq_slice/backend.mk $(wildcard flow/wfq_slice/route*.tcl),route)

$(SLICE_WORK)/final.hash: FORCE
	$(call hash_inputs,flow/wfq_slice/backend.mk $(wildcard flow/wfq_slice/final*.tcl),final)

$(SLICE_WORK)/eco.hash: FORCE
	$(call hash_inputs,flow/wfq_slice/backend.mk flow/common/eco.tcl,eco)

$(SLICE_WORK)/eco_vt.hash: FORCE
	$(call hash_inputs,flow/common/eco_vt.tcl flow/common/eco_steps.tcl,eco_vt)

$(SLICE_WORK)/synth.done: $(SLICE_WORK)/synth.hash $(DONT_USE_LIST)
	$(SLICE_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	$(PYTHON) scripts/audit_cells.py $(SLICE_RESULTS)/1_2_yosys.v --top wfq_slice --approved $(APPROVED_CELLS) \
	  --macro fakeram_256x64 --macro fakeregfile_128x64 --macro fakeregfile_64x64 | tee $(SLICE_WORK)/synth_audit.txt
	touch $@

$(SLICE_WORK)/floorplan.done: $(SLICE_WORK)/synth.done $(SLICE_WORK)/floorplan.hash
	$(SLICE_ORFS) do-floorplan
	touch $@

$(SLICE_WORK)/place.done: $(SLICE_WORK)/floorplan.done $(SLICE_WORK)/place.hash
	$(SLICE_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

$(SLICE_WORK)/detail.done: $(SLICE_WORK)/place.done
	$(SLICE_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	touch $@

$(SLICE_WORK)/cts.done: $(SLICE_WORK)/detail.done $(SLICE_WORK)/cts.hash
	$(SLICE_ORFS) do-cts
	touch $@

$(SLICE_WORK)/grt.done: $(SLICE_WORK)/cts.done $(SLICE_WORK)/route.hash
	$(SLICE_ORFS) do-5_1_grt
	touch $@

$(SLICE_WORK)/route.done: $(SLICE_WORK)/grt.done
	$(SLICE_ORFS) NUM_CORES=$(ROUTE_CORES) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

$(SLICE_WORK)/final.done: $(SLICE_WORK)/route.done $(SLICE_WORK)/final.hash
	$(SLICE_ORFS) do-finish do-gds
	touch $@

# The timing ECO repairs the finished layout in a flow variant of its own, which the final report and the GDS
# merge then finish like the base. Sign-off and the views read the variant.
$(SLICE_WORK)/eco.done: $(SLICE_WORK)/final.done $(SLICE_WORK)/eco.hash
	$(SLICE_ORFS) NUM_CORES=$(ROUTE_CORES) FLOW_VARIANT=eco ECO_SOURCE=$(SLICE_RESULTS) \
	  RUN_SCRIPT=$(ROOT)/flow/common/eco.tcl RUN_LOG_NAME_STEM=6_0_eco run
	$(SLICE_ORFS) FLOW_VARIANT=eco do-6_report do-gds
	cp $(SLICE_ECO_RESULTS)/6_1_fill.sdc $(SLICE_ECO_RESULTS)/6_final.sdc
	touch $@

# Setup that the ECO's reroute leaves is repaired by Vt swap on the routed ECO layout, which changes no wire
# (flow/common/eco_vt.tcl); the variant is then reported and merged again.
$(SLICE_WORK)/eco_vt.done: $(SLICE_WORK)/eco.done $(SLICE_WORK)/eco_vt.hash $(APPROVED_CELLS)
	$(SLICE_ORFS) FLOW_VARIANT=eco ECO_VT_APPROVED=$(abspath $(APPROVED_CELLS)) \
	  RUN_SCRIPT=$(ROOT)/flow/common/eco_vt.tcl RUN_LOG_NAME_STEM=6_0_eco_vt run
	$(SLICE_ORFS) FLOW_VARIANT=eco do-6_report do-gds
	cp $(SLICE_ECO_RESULTS)/6_1_fill.sdc $(SLICE_ECO_RESULTS)/6_final.sdc
	touch $@

include flow/wfq_slice/patch.mk
include flow/wfq_slice/scrub.mk
include flow/wfq_slice/age.mk
include flow/common/spare.mk
include flow/common/spare_repair.mk
include flow/wfq_slice/spare.mk

.PHONY: synth-slice floorplan-slice place-slice detail-slice cts-slice grt-slice route-slice final-slice eco-slice early-slice \
  check-slice check-test \
  audit-slice picture-slice
synth-slice: $(SLICE_WORK)/synth.done
floorplan-slice: $(SLICE_WORK)/floorplan.done
detail-slice: $(SLICE_WORK)/detail.done
cts-slice: $(SLICE_WORK)/cts.done
grt-slice: $(SLICE_WORK)/grt.done
route-slice: $(SLICE_WORK)/route.done
final-slice: $(SLICE_WORK)/final.done
eco-slice: $(SLICE_WORK)/eco_vt.done

place-slice: $(SLICE_WORK)/place.done
	$(MAKE) --no-print-directory check-slice audit-slice

check-slice:
	$(PYTHON) scripts/check_floorplan.py $(SLICE_RESULTS)/3_3_place_gp.odb --config $(SLICE_CONFIG)

audit-slice:
	$(PYTHON) scripts/audit_cells.py $(SLICE_RESULTS)/3_3_place_gp.odb --approved $(APPROVED_CELLS) \
	  --macro fakeram_256x64 --macro fakeregfile_128x64 --macro fakeregfile_64x64

# the floorplan check, seen to fail on a copy of the placed slice with a west macro unmirrored and two pins swapped
check-test: $(SLICE_WORK)/place.done
	PERTURB_INPUT=$(SLICE_RESULTS)/3_3_place_gp.odb PERTURB_OUTPUT=$(SLICE_WORK)/perturbed.odb \
	  openroad -no_init -no_splash -exit -threads $(NUM_CORES) tests/cases/perturb_floorplan.tcl
	@if $(PYTHON) scripts/check_floorplan.py $(SLICE_WORK)/perturbed.odb --config $(SLICE_CONFIG); then \
	  echo "check-test: FAIL, the check passed a perturbed floorplan"; exit 1; \
	else \
	  echo "check-test: PASS, the check rejected the perturbed floorplan"; \
	fi

# layout picture of the newest placed or routed database, the ECO's once it is finished
SLICE_PICTURE := $(SLICE_WORK)/wfq_slice.png
SLICE_PICTURE_ODB = $(lastword $(wildcard $(addprefix $(SLICE_RESULTS)/,3_3_place_gp.odb 3_place.odb 4_cts.odb 5_route.odb) $(SLICE_ECO_RESULTS)/6_final.odb))

picture-slice: $(SLICE_WORK)/place.done
	PICTURE_ODB=$(SLICE_PICTURE_ODB) PICTURE_BOXES=$(SLICE_WORK)/picture.txt \
	  openroad -no_init -no_splash -exit scripts/layout_boxes.tcl > $(SLICE_WORK)/picture.log
	klayout -zz -r scripts/layout_picture.py -rd boxes=$(SLICE_WORK)/picture.txt -rd png=$(SLICE_PICTURE)
	@ls -l $(SLICE_PICTURE)

early-slice: $(SLICE_WORK)/place.done
	signoff run signoff/wfq_slice.toml --early $(SLICE_RESULTS)/3_3_place_gp.odb

# functional ECO sources: a copy of rtl/ with every patch of eco/ applied
ECO_RTL := build/eco/rtl
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

build/eco/rtl.hash: FORCE
	$(call hash_inputs,$(sort $(wildcard rtl/*)) $(ECO_PATCHES),eco rtl)

# A patch that does not apply exactly (a rejected hunk, fuzz, a missing file) stops the build and leaves no copy,
# because the patched synthesis would otherwise take release 1.0's files without a word.
build/eco/rtl.done: build/eco/rtl.hash
	rm -rf $(ECO_RTL) build/eco/staging
	mkdir -p build/eco/staging
	cp -r rtl build/eco/staging/rtl
	@for patch in $(ECO_PATCHES); do \
	  echo "patch -p1 < $$patch"; \
	  if ! patch -d build/eco/staging -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -i $(ROOT)/$$patch; then \
	    echo "eco-rtl: FAIL, $$patch does not apply to rtl/" >&2; exit 1; \
	  fi; \
	done
	mv build/eco/staging/rtl $(ECO_RTL)
	rmdir build/eco/staging
	touch $@

.PHONY: eco-rtl
eco-rtl: build/eco/rtl.done

-include flow/wfq_top/top.mk
include checks.mk
include flow/handoff.mk
include eco/scrub/scrub.mk
include eco/age/age.mk
include eco/age/tests.mk

# project checks outside the flow
.PHONY: model-test cases xcheck xcheck-fault directed directed-fault mutant-proofs mutant30-proof
model-test:
	cd model && PYTHONDONTWRITEBYTECODE=1 $(PYTHON) -m unittest discover -s . -v

cases:
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON) model/generate_cases.py

xcheck:
	scripts/xcheck/run.sh

xcheck-fault:
	scripts/xcheck/run.sh --fault

# slice mutants 10 and 97 proved equivalent from reset, and top mutants 91 and 93 proved unseen at the slice's
# configuration reader, each beside a control mutation that must fail
mutant-proofs:
	tests/proofs/run.sh $(ROOT)/build/proofs
	tests/proofs/top/run.sh $(ROOT)/build/proofs_top

# slice mutant 30 at the store's ports, visible only through two queued writes of one node (about 25 minutes)
mutant30-proof:
	tests/proofs/mutant30/run.sh $(ROOT)/build/proofs_mutant30

# the append stage against a V move while a tag waits, the engine's level-1 load against a serve in flight, and a
# waiting tag's level-1 flags (top mutant 106, 107 on the ECO's patched copy), each with stalls or states forced on
# the slice and each seen to fail on its planted fault
directed:
	tests/directed/run.sh

directed-fault:
	tests/directed/run.sh --fault

# the same on the ECO's patched copy, where weight_write must pass and its fault plants release 1.0's weight reuse
ECO_DIRECTED := --rtl $(ECO_RTL) --misses eco/directed_misses --out build/eco/directed
.PHONY: xcheck-eco xcheck-eco-fault directed-eco directed-eco-fault
xcheck-eco: eco-rtl
	scripts/xcheck/run.sh --rtl $(ECO_RTL) --out build/eco/xcheck

xcheck-eco-fault: eco-rtl
	scripts/xcheck/run.sh --fault --rtl $(ECO_RTL) --out build/eco/xcheck

directed-eco: eco-rtl
	tests/directed/run.sh $(ECO_DIRECTED)

directed-eco-fault: eco-rtl
	tests/directed/run.sh --fault $(ECO_DIRECTED)

# every weight sweep in full on rtl/ with the patches of eco/ applied, outside CI (about 12 minutes)
.PHONY: weight-sweep-full
weight-sweep-full:
	tests/directed/weight_sweep.sh

# a migration read of bank 1 meeting two queued writes of one node (slice mutant 30), by the directed test and by
# the port-only replay of its recorded inputs (tests/directed/migrate_pair.sh --record writes them)
.PHONY: mutant30-directed mutant30-directed-fault
mutant30-directed:
	tests/directed/migrate_pair.sh
	tests/directed/migrate_pair.sh --replay

mutant30-directed-fault:
	tests/directed/migrate_pair.sh --fault
	tests/directed/migrate_pair.sh --replay --fault

# the mutant proofs and the mutant-30 test on the ECO's patched copy, whose enqueue stage the proofs read
ECO_PAIR := --rtl $(ECO_RTL) --out build/eco/directed_pair
.PHONY: mutant-proofs-eco mutant30-directed-eco mutant30-directed-eco-fault
mutant-proofs-eco: eco-rtl
	tests/proofs/run.sh --rtl $(ECO_RTL) $(ROOT)/build/eco/proofs
	tests/proofs/top/run.sh --rtl $(ECO_RTL) $(ROOT)/build/eco/proofs_top

mutant30-directed-eco: eco-rtl
	tests/directed/migrate_pair.sh $(ECO_PAIR)
	tests/directed/migrate_pair.sh --replay $(ECO_PAIR)

mutant30-directed-eco-fault: eco-rtl
	tests/directed/migrate_pair.sh --fault $(ECO_PAIR)
	tests/directed/migrate_pair.sh --replay --fault $(ECO_PAIR)

# Release 1.3: release 1.0's layouts of both levels rebuilt from their sources, release 1.1's functional ECO and
# release 1.3's scrub ECO made on the slice (flow variants patch and scrub), the top's own layout merged with that
# slice, sign-off of both scrub configurations, then the project's own checks on those layouts. Each level is a call
# of its own, so that the top reads the views of the slice's layout that the call before it finished. The slice's
# sign-off runs beside the top's flow, which needs only the slice's views, and its output is printed once the top's
# flow ends. Every step runs, and a failure shows at the end.
# Each run records its figures in runs/signoff.csv. A release run compares its figures with that record and may not
# write it, so it is a run of its own afterwards: 'make release' on the layouts that 'make signoff' built.
# The top's sign-off takes about an hour on twelve jobs and 20 to 25 GB; the slice's about 36 minutes on four.
SIGNOFF_SLICE_JOBS ?= 4
SIGNOFF_TOP_JOBS ?= 12
SIGNOFF_FLAGS ?= --record
.PHONY: signoff signoff-1.4 signoff-1.2 signoff-1.1 signoff-1.0 handoff
signoff:
	@status=0; \
	$(MAKE) --no-print-directory final-slice || status=1; \
	$(MAKE) --no-print-directory eco-slice || status=1; \
	$(MAKE) --no-print-directory patch-slice || status=1; \
	$(MAKE) --no-print-directory scrub-slice || status=1; \
	$(MAKE) --no-print-directory eco-scrub-tb || status=1; \
	mkdir -p build/signoff; \
	signoff run signoff/wfq_slice_scrub.toml --out build/signoff/wfq_slice_scrub -j $(SIGNOFF_SLICE_JOBS) $(SIGNOFF_FLAGS) \
	  > build/signoff/wfq_slice_scrub.log 2>&1 & slice=$$!; \
	$(MAKE) --no-print-directory final-top || status=1; \
	$(MAKE) --no-print-directory eco-top || status=1; \
	$(MAKE) --no-print-directory scrub-top || status=1; \
	wait $$slice || status=1; \
	cat build/signoff/wfq_slice_scrub.log; \
	signoff run signoff/wfq_top_scrub.toml --out build/signoff/wfq_top_scrub -j $(SIGNOFF_TOP_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory checks-scrub || status=1; \
	$(MAKE) --no-print-directory checks-test || status=1; \
	$(MAKE) --no-print-directory scrub-compare-test || status=1; \
	exit $$status

# Release 1.4: as release 1.3, with the flow ages' functional ECO made on release 1.3's slice (flow variant age) and the
# top's own layout merged with that slice, then sign-off of both age configurations and the project's own checks.
signoff-1.4:
	@status=0; \
	$(MAKE) --no-print-directory final-slice || status=1; \
	$(MAKE) --no-print-directory eco-slice || status=1; \
	$(MAKE) --no-print-directory patch-slice || status=1; \
	$(MAKE) --no-print-directory scrub-slice || status=1; \
	$(MAKE) --no-print-directory age-slice || status=1; \
	$(MAKE) --no-print-directory eco-scrub-tb eco-age-tb || status=1; \
	mkdir -p build/signoff; \
	signoff run signoff/wfq_slice_age.toml --out build/signoff/wfq_slice_age -j $(SIGNOFF_SLICE_JOBS) $(SIGNOFF_FLAGS) \
	  > build/signoff/wfq_slice_age.log 2>&1 & slice=$$!; \
	$(MAKE) --no-print-directory final-top || status=1; \
	$(MAKE) --no-print-directory eco-top || status=1; \
	$(MAKE) --no-print-directory age-top || status=1; \
	wait $$slice || status=1; \
	cat build/signoff/wfq_slice_age.log; \
	signoff run signoff/wfq_top_age.toml --out build/signoff/wfq_top_age -j $(SIGNOFF_TOP_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory checks-age || status=1; \
	$(MAKE) --no-print-directory checks-test || status=1; \
	$(MAKE) --no-print-directory age-compare-test || status=1; \
	exit $$status

# Release 1.2's spare layouts, built on release 1.1's, under their configurations, with the project's checks on them.
# The top's spare stage is not finished, so this release is not signed off.
signoff-1.2:
	@status=0; \
	$(MAKE) --no-print-directory final-slice || status=1; \
	$(MAKE) --no-print-directory eco-slice || status=1; \
	$(MAKE) --no-print-directory patch-slice || status=1; \
	$(MAKE) --no-print-directory spare-slice || status=1; \
	mkdir -p build/signoff; \
	signoff run signoff/wfq_slice_spare.toml --out build/signoff/wfq_slice_spare -j $(SIGNOFF_SLICE_JOBS) $(SIGNOFF_FLAGS) \
	  > build/signoff/wfq_slice_spare.log 2>&1 & slice=$$!; \
	$(MAKE) --no-print-directory final-top || status=1; \
	$(MAKE) --no-print-directory eco-top || status=1; \
	$(MAKE) --no-print-directory patch-top || status=1; \
	$(MAKE) --no-print-directory spare-top || status=1; \
	wait $$slice || status=1; \
	cat build/signoff/wfq_slice_spare.log; \
	signoff run signoff/wfq_top_spare.toml --out build/signoff/wfq_top_spare -j $(SIGNOFF_TOP_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory checks-spare || status=1; \
	$(MAKE) --no-print-directory spare-table || status=1; \
	$(MAKE) --no-print-directory checks-test || status=1; \
	$(MAKE) --no-print-directory spare-test || status=1; \
	$(MAKE) --no-print-directory patch-compare-test || status=1; \
	exit $$status

# release 1.1's layouts under release 1.1's configurations, with the project's checks on them
signoff-1.1:
	@status=0; \
	$(MAKE) --no-print-directory final-slice || status=1; \
	$(MAKE) --no-print-directory eco-slice || status=1; \
	$(MAKE) --no-print-directory patch-slice || status=1; \
	mkdir -p build/signoff; \
	signoff run signoff/wfq_slice_eco.toml --out build/signoff/wfq_slice_eco -j $(SIGNOFF_SLICE_JOBS) $(SIGNOFF_FLAGS) \
	  > build/signoff/wfq_slice_eco.log 2>&1 & slice=$$!; \
	$(MAKE) --no-print-directory final-top || status=1; \
	$(MAKE) --no-print-directory eco-top || status=1; \
	$(MAKE) --no-print-directory patch-top || status=1; \
	wait $$slice || status=1; \
	cat build/signoff/wfq_slice_eco.log; \
	signoff run signoff/wfq_top_eco.toml --out build/signoff/wfq_top_eco -j $(SIGNOFF_TOP_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory checks-patch || status=1; \
	$(MAKE) --no-print-directory checks-test || status=1; \
	$(MAKE) --no-print-directory patch-compare-test || status=1; \
	exit $$status

# release 1.0's own layouts under release 1.0's configurations, with the project's checks on them
signoff-1.0:
	@status=0; \
	$(MAKE) --no-print-directory final-slice || status=1; \
	$(MAKE) --no-print-directory eco-slice || status=1; \
	mkdir -p build/signoff; \
	signoff run signoff/wfq_slice.toml --out build/signoff/wfq_slice -j $(SIGNOFF_SLICE_JOBS) $(SIGNOFF_FLAGS) \
	  > build/signoff/wfq_slice.log 2>&1 & slice=$$!; \
	$(MAKE) --no-print-directory final-top || status=1; \
	$(MAKE) --no-print-directory eco-top || status=1; \
	wait $$slice || status=1; \
	cat build/signoff/wfq_slice.log; \
	signoff run signoff/wfq_top.toml --out build/signoff/wfq_top -j $(SIGNOFF_TOP_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	$(MAKE) --no-print-directory checks-test || status=1; \
	exit $$status

# The release bars on both levels' layouts as they stand, side by side (about 35 GB at these job counts): release
# 1.3's scrub configurations, or an earlier release's with release-1.2, release-1.1 and release-1.0. Nothing may be
# open, and the figures must lie within 2% of runs/signoff.csv.
.PHONY: release release-1.4 release-1.2 release-1.1 release-1.0
release:
	@status=0; mkdir -p build/signoff; \
	signoff run signoff/wfq_slice_scrub.toml --out build/signoff/release_slice_scrub -j $(SIGNOFF_SLICE_JOBS) --release \
	  > build/signoff/release_slice_scrub.log 2>&1 & slice=$$!; \
	signoff run signoff/wfq_top_scrub.toml --out build/signoff/release_top_scrub -j $(SIGNOFF_TOP_JOBS) --release || status=1; \
	wait $$slice || status=1; \
	cat build/signoff/release_slice_scrub.log; \
	exit $$status

release-1.4:
	@status=0; mkdir -p build/signoff; \
	$(MAKE) --no-print-directory eco-scrub-rtl eco-scrub-tb eco-age-rtl eco-age-tb || status=1; \
	signoff run signoff/wfq_slice_age.toml --out build/signoff/release_slice_age -j $(SIGNOFF_SLICE_JOBS) --release \
	  > build/signoff/release_slice_age.log 2>&1 & slice=$$!; \
	signoff run signoff/wfq_top_age.toml --out build/signoff/release_top_age -j $(SIGNOFF_TOP_JOBS) --release || status=1; \
	wait $$slice || status=1; \
	cat build/signoff/release_slice_age.log; \
	exit $$status

release-1.2:
	@status=0; mkdir -p build/signoff; \
	signoff run signoff/wfq_slice_spare.toml --out build/signoff/release_slice_spare -j $(SIGNOFF_SLICE_JOBS) --release \
	  > build/signoff/release_slice_spare.log 2>&1 & slice=$$!; \
	signoff run signoff/wfq_top_spare.toml --out build/signoff/release_top_spare -j $(SIGNOFF_TOP_JOBS) --release || status=1; \
	wait $$slice || status=1; \
	cat build/signoff/release_slice_spare.log; \
	exit $$status

release-1.1:
	@status=0; mkdir -p build/signoff; \
	signoff run signoff/wfq_slice_eco.toml --out build/signoff/release_slice_eco -j $(SIGNOFF_SLICE_JOBS) --release \
	  > build/signoff/release_slice_eco.log 2>&1 & slice=$$!; \
	signoff run signoff/wfq_top_eco.toml --out build/signoff/release_top_eco -j $(SIGNOFF_TOP_JOBS) --release || status=1; \
	wait $$slice || status=1; \
	cat build/signoff/release_slice_eco.log; \
	exit $$status

release-1.0:
	@status=0; mkdir -p build/signoff; \
	signoff run signoff/wfq_slice.toml --out build/signoff/release_slice -j $(SIGNOFF_SLICE_JOBS) --release \
	  > build/signoff/release_slice.log 2>&1 & slice=$$!; \
	signoff run signoff/wfq_top.toml --out build/signoff/release_top -j $(SIGNOFF_TOP_JOBS) --release || status=1; \
	wait $$slice || status=1; \
	cat build/signoff/release_slice.log; \
	exit $$status

# The test command: sources, bench and mutants beside the slice's flow through global placement. The functional ECO's
# patched copy is the current design, and every check of it runs here. Release 1.0's frozen RTL keeps only its
# four-state check and directed tests, which show weight_write still a listed miss. Its sign-off runs (the bench of
# both levels, the top's coverage and mutants), the mutant-30 test and the mutant proofs on rtl/ run only outside CI,
# in make test-release. With them test-function took 43 minutes on four cores, against 25 without them.
.PHONY: test test-function test-flow test-release
test:
	$(MAKE) --no-print-directory eco-rtl
	$(MAKE) --no-print-directory -j3 test-function test-flow test-copies-ci

# release 1.3's copy and then release 1.4's, one after the other, to keep the bench runs' load as before
.PHONY: test-copies-ci
test-copies-ci:
	$(MAKE) --no-print-directory test-scrub-ci
	$(MAKE) --no-print-directory test-age-ci

TEST_JOBS ?= 6
test-function:
	$(MAKE) --no-print-directory eco-rtl
	signoff run signoff/wfq_slice_eco.toml --only lock,design,bench --out build/signoff/test_slice_eco
	signoff run signoff/wfq_top_eco.toml --only lock,design,bench,coverage,mutants -j $(TEST_JOBS) \
	  --out build/signoff/test_top_eco
	$(MAKE) --no-print-directory xcheck-eco
	$(MAKE) --no-print-directory xcheck-eco-fault
	$(MAKE) --no-print-directory directed-eco
	$(MAKE) --no-print-directory directed-eco-fault
	$(MAKE) --no-print-directory mutant30-directed-eco
	$(MAKE) --no-print-directory mutant30-directed-eco-fault
	$(MAKE) --no-print-directory mutant-proofs-eco
	$(MAKE) --no-print-directory xcheck
	$(MAKE) --no-print-directory xcheck-fault
	$(MAKE) --no-print-directory directed
	$(MAKE) --no-print-directory directed-fault

test-release:
	signoff run signoff/wfq_slice.toml --only lock,design,bench --out build/signoff/test_slice
	signoff run signoff/wfq_top.toml --only lock,design,bench,coverage,mutants -j $(TEST_JOBS) --out build/signoff/test_top
	$(MAKE) --no-print-directory mutant30-directed
	$(MAKE) --no-print-directory mutant30-directed-fault
	$(MAKE) --no-print-directory mutant-proofs

# one target a call, because the jobserver of make test would otherwise run them side by side
test-flow:
	$(MAKE) --no-print-directory cells
	$(MAKE) --no-print-directory audit-test
	$(MAKE) --no-print-directory place-slice
	$(MAKE) --no-print-directory check-test
	$(MAKE) --no-print-directory early-slice
	$(MAKE) --no-print-directory slice-views-top
	$(MAKE) --no-print-directory synth-top
	$(MAKE) --no-print-directory early-top
