PYTHON ?= python3
CHECKS := build/checks
# the last ECO round's flow variant that has finished a layout, else the base flow
final_results = $(firstword $(foreach variant,eco,$(if $(wildcard $(1)/$(variant)/6_final.odb),$(1)/$(variant))) $(1)/base)
CHECKS_SLICE_RESULTS ?= $(call final_results,build/flow/wfq_slice/results/asap7/wfq_slice)
CHECKS_TOP_RESULTS ?= $(call final_results,build/flow/wfq_top/results/asap7/wfq_top)
# reports of the ir check at each level, as written by signoff run (--only ir or a whole run)
IR_SLICE_REPORT ?= build/signoff/wfq_slice/report.json
IR_TOP_REPORT ?= build/signoff/wfq_top/report.json
# timing sessions run side by side, one thread each
CHECKS_JOBS ?= 4

# 6_final.odb when it exists, else the newest placed database
newest_odb = $(or $(wildcard $(1)/6_final.odb),$(firstword $(shell ls -t $(wildcard $(1)/3_place.odb $(1)/3_3_place_gp.odb) 2>/dev/null)),$(1)/6_final.odb)

# A failing run passes its test only when the check's output names the fault, so that a check that fails for
# another reason (a missing file, a crash) is not taken for one that caught the bad input.
define expect_failure
	@if $(2) > $(3) 2>&1; then \
	  cat $(3); echo "$(1): FAIL, the check passed a bad input"; exit 1; \
	fi
	@if grep -Eq '$(4)' $(3); then \
	  grep -E '$(4)' $(3); echo "$(1): PASS, the check rejected the bad input"; \
	else \
	  cat $(3); echo "$(1): FAIL, the check failed for another reason"; exit 1; \
	fi
endef

.PHONY: checks checks-patch checks-test scan-shift scan-shift-slice scan-shift-top scan-shift-test flat-sta flat-sta-estimate \
  flat-sta-test port-skew port-skew-test ir-split ir-split-test check-slice-final check-top check-top-test \
  audit-cells audit-final audit-final-slice audit-final-top audit-final-test views-compare-test

# Every check runs, one after another, and a failure shows at the end: the timing sessions already use the threads.
checks:
	@status=0; for target in scan-shift flat-sta port-skew ir-split check-slice-final check-top audit-final-slice \
	    audit-final-top; do \
	  $(MAKE) --no-print-directory -f checks.mk $$target || status=1; \
	done; exit $$status

# the same checks on the functional ECO's layouts (flow variant patch) and sign-off folders, in folders of their own
PATCH_SLICE_RESULTS := build/flow/wfq_slice/results/asap7/wfq_slice/patch
PATCH_TOP_RESULTS := build/flow/wfq_top/results/asap7/wfq_top/patch
checks-patch:
	$(MAKE) --no-print-directory -f checks.mk checks CHECKS=build/checks_patch AUDIT=build/audit_patch \
	  CHECKS_SLICE_RESULTS=$(PATCH_SLICE_RESULTS) CHECKS_TOP_RESULTS=$(PATCH_TOP_RESULTS) \
	  IR_SLICE_REPORT=build/signoff/wfq_slice_eco/report.json IR_TOP_REPORT=build/signoff/wfq_top_eco/report.json \
	  FLAT_STA_ARGS="--slice-results $(PATCH_SLICE_RESULTS) --top-results $(PATCH_TOP_RESULTS) \
	    --slice-signoff build/signoff/wfq_slice_eco --top-signoff build/signoff/wfq_top_eco" \
	  PORT_SKEW_ARGS="--slice-odb $(PATCH_SLICE_RESULTS)/6_final.odb --top-odb $(PATCH_TOP_RESULTS)/6_final.odb \
	    --top-views build/flow/wfq_top/slice_patch"

checks-test:
	@status=0; for target in scan-shift-test flat-sta-test port-skew-test ir-split-test check-top-test audit-final-test \
	    views-compare-test; do \
	  $(MAKE) --no-print-directory -f checks.mk $$target || status=1; \
	done; exit $$status

# scan shift through every chain of both levels
scan-shift: scan-shift-slice scan-shift-top

scan-shift-slice:
	$(PYTHON) scripts/scan_shift/run.py slice --results $(CHECKS_SLICE_RESULTS) --out $(CHECKS)/scan_shift/slice

# the slices stand in as one register a chain; their own chains are shifted by scan-shift-slice
scan-shift-top:
	$(PYTHON) scripts/scan_shift/run.py top --results $(CHECKS_TOP_RESULTS) --out $(CHECKS)/scan_shift/top

# the first SI pin of each level's netlist tied low
scan-shift-test:
	@mkdir -p $(CHECKS)/scan_shift_test
	$(call expect_failure,scan-shift-test slice,$(PYTHON) scripts/scan_shift/run.py slice \
	  --results $(CHECKS_SLICE_RESULTS) --out $(CHECKS)/scan_shift_test/slice \
	  --sed tests/cases/scan_shift_broken_chain.sed,$(CHECKS)/scan_shift_test/slice.log,^scan shift: chain [0-9]+ FAIL)
	$(call expect_failure,scan-shift-test top,$(PYTHON) scripts/scan_shift/run.py top \
	  --results $(CHECKS_TOP_RESULTS) --out $(CHECKS)/scan_shift_test/top \
	  --sed tests/cases/scan_shift_broken_chain.sed,$(CHECKS)/scan_shift_test/top.log,^scan shift: chain [0-9]+ FAIL)

# flat timing of the routed levels, with each slice's netlist and SPEF under its instance
flat-sta:
	$(PYTHON) scripts/flat_sta/run.py --jobs $(CHECKS_JOBS) $(FLAT_STA_ARGS) --out $(CHECKS)/flat_sta

# the same on levels that are only placed, with parasitics estimated from placement
flat-sta-estimate:
	$(PYTHON) scripts/flat_sta/run.py --jobs $(CHECKS_JOBS) --allow-estimate --out $(CHECKS)/flat_sta_estimate

# a setup uncertainty above the core period
flat-sta-test:
	@mkdir -p $(CHECKS)/flat_sta_test
	$(call expect_failure,flat-sta-test,$(PYTHON) scripts/flat_sta/run.py --allow-estimate --modes func \
	  --corners FF --extra-sdc tests/cases/flat_sta_setup_uncertainty.sdc --out $(CHECKS)/flat_sta_test,\
	  $(CHECKS)/flat_sta_test/run.log,^failure: func FF: negative setup slack)

# clock insertion at the port registers, from the clock tree or routed databases
port-skew:
	$(PYTHON) scripts/port_skew/run.py --jobs $(CHECKS_JOBS) $(PORT_SKEW_ARGS) --out $(CHECKS)/port_skew

# a slice database from before the clock tree (the base flow's global placement)
port-skew-test:
	@mkdir -p $(CHECKS)/port_skew_test
	$(call expect_failure,port-skew-test,$(PYTHON) scripts/port_skew/run.py --levels slice \
	  --slice-odb build/flow/wfq_slice/results/asap7/wfq_slice/base/3_3_place_gp.odb --out $(CHECKS)/port_skew_test,\
	  $(CHECKS)/port_skew_test/run.log,no clock tree)

# slice and top IR drop added per rail
ir-split:
	$(PYTHON) scripts/ir_split.py --slice-report $(IR_SLICE_REPORT) --top-report $(IR_TOP_REPORT) \
	  --out $(CHECKS)/ir_split.txt

# reports whose VDD drops add up to 3.05%
ir-split-test:
	@mkdir -p $(CHECKS)
	$(call expect_failure,ir-split-test,$(PYTHON) scripts/ir_split.py \
	  --slice-report tests/cases/ir_split_slice_report.json --top-report tests/cases/ir_split_top_report.json \
	  --out $(CHECKS)/ir_split_test.txt,$(CHECKS)/ir_split_test.log,^failure: VDD: slice and top drop)

# outline, channels and pin sides of the top
check-top:
	$(PYTHON) scripts/check_top_floorplan.py $(call newest_odb,$(CHECKS_TOP_RESULTS))

# a copy of the placed top with slice 4 moved east and two ingress pins swapped
check-top-test:
	@mkdir -p $(CHECKS)/check_top_test
	PERTURB_INPUT=$(call newest_odb,$(CHECKS_TOP_RESULTS)) PERTURB_OUTPUT=$(CHECKS)/check_top_test/perturbed.odb \
	  openroad -no_init -no_splash -exit -threads 4 tests/cases/perturb_top_floorplan.tcl \
	  > $(CHECKS)/check_top_test/perturb.log 2>&1
	$(call expect_failure,check-top-test,$(PYTHON) scripts/check_top_floorplan.py \
	  $(CHECKS)/check_top_test/perturbed.odb,$(CHECKS)/check_top_test/run.log,^failure: channel between slices 3 and 4)

# approved cells and Vt shares of every instance in the final layouts
AUDIT ?= build/audit
AUDIT_APPROVED := $(AUDIT)/cells/approved_cells.txt
AUDIT_MACROS := --macro fakeram_256x64 --macro fakeregfile_128x64 --macro fakeregfile_64x64

# the list is written afresh from the installed libraries, as the flow writes its own
audit-cells:
	@mkdir -p $(AUDIT)
	$(PYTHON) scripts/cell_list.py --out-dir $(AUDIT)/cells > $(AUDIT)/cells.log

audit-final: audit-final-slice audit-final-top

audit-final-slice: audit-cells
	$(PYTHON) scripts/audit_cells.py $(CHECKS_SLICE_RESULTS)/6_final.odb --approved $(AUDIT_APPROVED) $(AUDIT_MACROS) \
	  > $(AUDIT)/wfq_slice.txt; status=$$?; cat $(AUDIT)/wfq_slice.txt; exit $$status

audit-final-top: audit-cells
	$(PYTHON) scripts/audit_cells.py $(CHECKS_TOP_RESULTS)/6_final.odb --approved $(AUDIT_APPROVED) \
	  --macro wfq_slice $(AUDIT_MACROS) > $(AUDIT)/wfq_top.txt; status=$$?; cat $(AUDIT)/wfq_top.txt; exit $$status

# small databases, one with a sub-x1 hold buffer and one with 3 SLVT cells among 11 logic cells
audit-final-test: audit-cells
	@mkdir -p $(AUDIT)/test
	for case in barred_cell slvt_share; do \
	  AUDIT_CASE_NETLIST=tests/cases/audit_$$case.v AUDIT_CASE_TOP=audit_$$case AUDIT_CASE_ODB=$(AUDIT)/test/$$case.odb \
	  openroad -no_init -no_splash -exit -threads 4 tests/cases/audit_database.tcl > $(AUDIT)/test/$$case.log 2>&1 \
	  || { cat $(AUDIT)/test/$$case.log; exit 1; }; \
	done
	$(call expect_failure,audit-final-test barred cell,$(PYTHON) scripts/audit_cells.py $(AUDIT)/test/barred_cell.odb \
	  --approved $(AUDIT_APPROVED) $(AUDIT_MACROS),$(AUDIT)/test/barred_cell.txt,^VIOLATION not approved: HB1xp67_ASAP7_75t_R)
	$(call expect_failure,audit-final-test SLVT share,$(PYTHON) scripts/audit_cells.py $(AUDIT)/test/slvt_share.odb \
	  --approved $(AUDIT_APPROVED) $(AUDIT_MACROS),$(AUDIT)/test/slvt_share.txt,^VIOLATION SLVT share 27.3% with fill)

# The hand-off's comparison of the slice views must pass a fresh view whose setup time fell, and fail one whose hold
# time rose or whose delay changed.
views-compare-test:
	mkdir -p $(CHECKS)/views_compare
	printf 'pin("a") {\n  timing() {\n    timing_type : setup_rising;\n    values("10.0");\n  }\n  timing() {\n    timing_type : hold_rising;\n    values("5.0");\n  }\n}\n' > $(CHECKS)/views_compare/closed.lib
	sed 's/"10.0"/"8.0"/' $(CHECKS)/views_compare/closed.lib > $(CHECKS)/views_compare/setup_lower.lib
	sed 's/"5.0"/"6.0"/' $(CHECKS)/views_compare/closed.lib > $(CHECKS)/views_compare/hold_higher.lib
	$(PYTHON) scripts/handoff/views_dominate.py $(CHECKS)/views_compare/closed.lib $(CHECKS)/views_compare/setup_lower.lib
	! $(PYTHON) scripts/handoff/views_dominate.py $(CHECKS)/views_compare/closed.lib $(CHECKS)/views_compare/hold_higher.lib
	@echo "views-compare-test: a lower setup time passes and a higher hold time fails"

# the slice's floorplan check (outline, macros, pins, chains, grid) on its final layout; its planted fault is the
# flow's check-test on the placed slice
check-slice-final:
	$(PYTHON) scripts/check_floorplan.py $(call newest_odb,$(CHECKS_SLICE_RESULTS)) --config flow/wfq_slice/config.mk
