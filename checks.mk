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
# the levels' spare plans, given only for layouts with spare cells
CHECKS_SLICE_SPARES ?=
CHECKS_TOP_SPARES ?=
spares_option = $(if $(1),--spares $(1))

# 6_final.odb when it exists, else the newest placed database; ls is not called without files, since it would list
# the working folder
placed_odbs = $(wildcard $(1)/3_place.odb $(1)/3_3_place_gp.odb)
newest_odb = $(or $(wildcard $(1)/6_final.odb),$(if $(call placed_odbs,$(1)),$(firstword \
  $(shell ls -t $(call placed_odbs,$(1))))),$(1)/6_final.odb)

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

.PHONY: checks checks-patch checks-spare checks-scrub checks-age checks-test scan-shift scan-shift-slice scan-shift-top scan-shift-test \
  flat-sta flat-sta-estimate flat-sta-test port-skew port-skew-test ir-split ir-split-test check-slice-final check-top \
  check-top-test audit-cells audit-final audit-final-slice audit-final-top audit-final-test views-compare-test \
  spare-table spare-table-slice spare-table-top spare-cases spare-test spare-table-test check-slice-spare-test \
  check-top-spare-test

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

# the same checks on the layouts with spare cells (flow variant spare), held to each level's spare plan
SPARE_SLICE_RESULTS := build/flow/wfq_slice/results/asap7/wfq_slice/spare
SPARE_TOP_RESULTS := build/flow/wfq_top/results/asap7/wfq_top/spare
checks-spare:
	$(MAKE) --no-print-directory -f checks.mk checks CHECKS=build/checks_spare AUDIT=build/audit_spare \
	  CHECKS_SLICE_RESULTS=$(SPARE_SLICE_RESULTS) CHECKS_TOP_RESULTS=$(SPARE_TOP_RESULTS) \
	  CHECKS_SLICE_SPARES=flow/wfq_slice/spares.txt CHECKS_TOP_SPARES=flow/wfq_top/spares.txt \
	  IR_SLICE_REPORT=build/signoff/wfq_slice_spare/report.json IR_TOP_REPORT=build/signoff/wfq_top_spare/report.json \
	  FLAT_STA_ARGS="--slice-results $(SPARE_SLICE_RESULTS) --top-results $(SPARE_TOP_RESULTS) \
	    --slice-signoff build/signoff/wfq_slice_spare --top-signoff build/signoff/wfq_top_spare" \
	  PORT_SKEW_ARGS="--slice-odb $(SPARE_SLICE_RESULTS)/6_final.odb --top-odb $(SPARE_TOP_RESULTS)/6_final.odb \
	    --top-views build/flow/wfq_top/slice_spare"

# the same checks on release 1.3's layouts (flow variant scrub)
SCRUB_SLICE_RESULTS := build/flow/wfq_slice/results/asap7/wfq_slice/scrub
SCRUB_TOP_RESULTS := build/flow/wfq_top/results/asap7/wfq_top/scrub
checks-scrub:
	$(MAKE) --no-print-directory -f checks.mk checks CHECKS=build/checks_scrub AUDIT=build/audit_scrub \
	  CHECKS_SLICE_RESULTS=$(SCRUB_SLICE_RESULTS) CHECKS_TOP_RESULTS=$(SCRUB_TOP_RESULTS) \
	  IR_SLICE_REPORT=build/signoff/wfq_slice_scrub/report.json IR_TOP_REPORT=build/signoff/wfq_top_scrub/report.json \
	  FLAT_STA_ARGS="--slice-results $(SCRUB_SLICE_RESULTS) --top-results $(SCRUB_TOP_RESULTS) \
	    --slice-signoff build/signoff/wfq_slice_scrub --top-signoff build/signoff/wfq_top_scrub" \
	  PORT_SKEW_ARGS="--slice-odb $(SCRUB_SLICE_RESULTS)/6_final.odb --top-odb $(SCRUB_TOP_RESULTS)/6_final.odb \
	    --top-views build/flow/wfq_top/slice_scrub"

# the same checks on release 1.4's layouts (flow variant age)
AGE_SLICE_RESULTS := build/flow/wfq_slice/results/asap7/wfq_slice/age
AGE_TOP_RESULTS := build/flow/wfq_top/results/asap7/wfq_top/age
checks-age:
	$(MAKE) --no-print-directory -f checks.mk checks CHECKS=build/checks_age AUDIT=build/audit_age \
	  CHECKS_SLICE_RESULTS=$(AGE_SLICE_RESULTS) CHECKS_TOP_RESULTS=$(AGE_TOP_RESULTS) \
	  IR_SLICE_REPORT=build/signoff/wfq_slice_age/report.json IR_TOP_REPORT=build/signoff/wfq_top_age/report.json \
	  FLAT_STA_ARGS="--slice-results $(AGE_SLICE_RESULTS) --top-results $(AGE_TOP_RESULTS) \
	    --slice-signoff build/signoff/wfq_slice_age --top-signoff build/signoff/wfq_top_age" \
	  PORT_SKEW_ARGS="--slice-odb $(AGE_SLICE_RESULTS)/6_final.odb --top-odb $(AGE_TOP_RESULTS)/6_final.odb \
	    --top-views build/flow/wfq_top/slice_age"

checks-test:
	@status=0; for target in scan-shift-test flat-sta-test port-skew-test ir-split-test check-top-test audit-final-test \
	    views-compare-test; do \
	  $(MAKE) --no-print-directory -f checks.mk $$target || status=1; \
	done; exit $$status

# scan shift through every chain of both levels
scan-shift: scan-shift-slice scan-shift-top

scan-shift-slice:
	$(PYTHON) scripts/scan_shift/run.py slice --results $(CHECKS_SLICE_RESULTS) --out $(CHECKS)/scan_shift/slice \
	  $(call spares_option,$(CHECKS_SLICE_SPARES))

# the slices stand in as one register a chain; their own chains are shifted by scan-shift-slice
scan-shift-top:
	$(PYTHON) scripts/scan_shift/run.py top --results $(CHECKS_TOP_RESULTS) --out $(CHECKS)/scan_shift/top \
	  $(call spares_option,$(CHECKS_TOP_SPARES))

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
	$(PYTHON) scripts/check_top_floorplan.py $(call newest_odb,$(CHECKS_TOP_RESULTS)) \
	  $(call spares_option,$(CHECKS_TOP_SPARES))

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
	$(PYTHON) scripts/check_floorplan.py $(call newest_odb,$(CHECKS_SLICE_RESULTS)) --config flow/wfq_slice/config.mk \
	  $(call spares_option,$(CHECKS_SLICE_SPARES))

# Spare cells of the spare layouts by function, with their share of the synthesised cells and the distance from the
# level's cells to a whole group. The slice's synthesised netlist is that of the patched RTL.
SPARE_TABLE_SLICE_NETLIST := build/flow/wfq_slice_patch/results/asap7/wfq_slice/base/1_2_yosys.v
SPARE_TABLE_TOP_NETLIST := build/flow/wfq_top/results/asap7/wfq_top/base/1_2_yosys.v
spare-table: spare-table-slice spare-table-top

spare-table-slice:
	$(PYTHON) scripts/spare_table.py $(SPARE_SLICE_RESULTS)/6_final.odb flow/wfq_slice/spares.txt \
	  --synth-netlist $(SPARE_TABLE_SLICE_NETLIST) --out build/checks_spare/spare_table_slice.rst

spare-table-top:
	$(PYTHON) scripts/spare_table.py $(SPARE_TOP_RESULTS)/6_final.odb flow/wfq_top/spares.txt \
	  --synth-netlist $(SPARE_TABLE_TOP_NETLIST) --out build/checks_spare/spare_table_top.rst

# Release 1.1's layouts, which hold no spares, and copies of them with each plan's groups added: as planned, with one
# spare more, and with the scan input of a spare flop open. Each copy comes with its plan and the group count.
SPARE_TEST := $(CHECKS)/spare_test
SPARE_TEST_SLICE_ODB ?= $(PATCH_SLICE_RESULTS)/6_final.odb
SPARE_TEST_TOP_ODB ?= $(PATCH_TOP_RESULTS)/6_final.odb

define spare_case
	SPARE_CASE_INPUT=$(2) SPARE_CASE_PLAN=flow/wfq_$(1)/spares.txt SPARE_CASE_PLAN_OUTPUT=$(SPARE_TEST)/$(1)_plan.txt \
	  SPARE_CASE_OUTPUT=$(SPARE_TEST)/$(1)_spares.odb SPARE_CASE_EXTRA_OUTPUT=$(SPARE_TEST)/$(1)_extra.odb \
	  SPARE_CASE_OPEN_OUTPUT=$(SPARE_TEST)/$(1)_open.odb openroad -no_init -no_splash -exit -threads 4 \
	  tests/cases/spare_database.tcl > $(SPARE_TEST)/$(1)_case.log 2>&1 || { cat $(SPARE_TEST)/$(1)_case.log; exit 1; }
	@grep "^spare case:" $(SPARE_TEST)/$(1)_case.log
endef

$(SPARE_TEST)/cases.done: tests/cases/spare_database.tcl flow/wfq_slice/spares.txt flow/wfq_top/spares.txt \
    $(SPARE_TEST_SLICE_ODB) $(SPARE_TEST_TOP_ODB)
	@mkdir -p $(SPARE_TEST)
	$(call spare_case,slice,$(SPARE_TEST_SLICE_ODB))
	$(call spare_case,top,$(SPARE_TEST_TOP_ODB))
	touch $@

spare-cases: $(SPARE_TEST)/cases.done

spare-test:
	@status=0; for target in spare-table-test check-slice-spare-test check-top-spare-test; do \
	  $(MAKE) --no-print-directory -f checks.mk $$target || status=1; \
	done; exit $$status

# the table passes both copies as planned, and fails release 1.1's slice and the open scan input
spare-table-test: spare-cases
	$(PYTHON) scripts/spare_table.py $(SPARE_TEST)/slice_spares.odb $(SPARE_TEST)/slice_plan.txt \
	  --synth-netlist $(SPARE_TABLE_SLICE_NETLIST) --out $(SPARE_TEST)/table_slice.rst > $(SPARE_TEST)/table_slice.log \
	  || { cat $(SPARE_TEST)/table_slice.log; exit 1; }
	$(PYTHON) scripts/spare_table.py $(SPARE_TEST)/top_spares.odb $(SPARE_TEST)/top_plan.txt \
	  --synth-netlist $(SPARE_TABLE_TOP_NETLIST) --out $(SPARE_TEST)/table_top.rst > $(SPARE_TEST)/table_top.log \
	  || { cat $(SPARE_TEST)/table_top.log; exit 1; }
	@echo "spare-table-test: both copies as planned pass"
	$(call expect_failure,spare-table-test missing,$(PYTHON) scripts/spare_table.py $(SPARE_TEST_SLICE_ODB) \
	  $(SPARE_TEST)/slice_plan.txt --synth-netlist $(SPARE_TABLE_SLICE_NETLIST) --out $(SPARE_TEST)/table_missing.rst,\
	  $(SPARE_TEST)/table_missing.log,^failure: spare cells: 0 placed against [0-9]+ groups of [0-9]+ planned)
	$(call expect_failure,spare-table-test open input,$(PYTHON) scripts/spare_table.py $(SPARE_TEST)/slice_open.odb \
	  $(SPARE_TEST)/slice_plan.txt --synth-netlist $(SPARE_TABLE_SLICE_NETLIST) --out $(SPARE_TEST)/table_open.rst,\
	  $(SPARE_TEST)/table_open.log,^failure: eco_spare_g00_sdfhx1_0/SI is on no net)

# the slice's floorplan check passes the copy as planned, with its spare flops on no chain, and fails release 1.1's
# slice and the copy with one spare more
check-slice-spare-test: spare-cases
	$(PYTHON) scripts/check_floorplan.py $(SPARE_TEST)/slice_spares.odb --config flow/wfq_slice/config.mk \
	  --spares $(SPARE_TEST)/slice_plan.txt > $(SPARE_TEST)/floorplan_slice.log \
	  || { cat $(SPARE_TEST)/floorplan_slice.log; exit 1; }
	@grep -E "^(scan|spares):" $(SPARE_TEST)/floorplan_slice.log
	$(call expect_failure,check-slice-spare-test missing,$(PYTHON) scripts/check_floorplan.py $(SPARE_TEST_SLICE_ODB) \
	  --config flow/wfq_slice/config.mk --spares $(SPARE_TEST)/slice_plan.txt,\
	  $(SPARE_TEST)/floorplan_missing.log,^failure: [0-9]+ spare SDFHx1_ASAP7_75t_R missing)
	$(call expect_failure,check-slice-spare-test extra,$(PYTHON) scripts/check_floorplan.py \
	  $(SPARE_TEST)/slice_extra.odb --config flow/wfq_slice/config.mk --spares $(SPARE_TEST)/slice_plan.txt,\
	  $(SPARE_TEST)/floorplan_extra.log,^failure: 1 spare AO21x1_ASAP7_75t_R extra)

# the same at the top
check-top-spare-test: spare-cases
	$(PYTHON) scripts/check_top_floorplan.py $(SPARE_TEST)/top_spares.odb --spares $(SPARE_TEST)/top_plan.txt \
	  > $(SPARE_TEST)/floorplan_top.log || { cat $(SPARE_TEST)/floorplan_top.log; exit 1; }
	@grep -E "^spares:" $(SPARE_TEST)/floorplan_top.log
	$(call expect_failure,check-top-spare-test missing,$(PYTHON) scripts/check_top_floorplan.py $(SPARE_TEST_TOP_ODB) \
	  --spares $(SPARE_TEST)/top_plan.txt,\
	  $(SPARE_TEST)/floorplan_top_missing.log,^failure: [0-9]+ spare SDFHx1_ASAP7_75t_R missing)
	$(call expect_failure,check-top-spare-test extra,$(PYTHON) scripts/check_top_floorplan.py \
	  $(SPARE_TEST)/top_extra.odb --spares $(SPARE_TEST)/top_plan.txt,\
	  $(SPARE_TEST)/floorplan_top_extra.log,^failure: 1 spare OA222x2_ASAP7_75t_R extra)
