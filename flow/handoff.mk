HANDOFF := build/handoff
PATCH_SLICE_DIR := build/flow/wfq_slice/results/asap7/wfq_slice/patch
PATCH_TOP_DIR := build/flow/wfq_top/results/asap7/wfq_top/patch

# Release 1.1: views, netlists, parasitics and constraints of both ECO layouts (flow variant patch), as sign-off of
# the ECO configurations read them. The top's own layout is release 1.0's. The slice's LEF must be the one the top
# was closed against, and its Liberty views are those written from the ECO slice, which the ECO top's sign-off and
# flat timing read. They are written once more here and must equal those. The values that moved against the views
# the top was closed against are listed and summarised beside them (compare_CORNER.txt, moves_CORNER.txt). The
# manifest is written last, so a hand-off without one is incomplete.
handoff:
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/wfq_slice $(HANDOFF)/wfq_top
	@test -f $(TOP_PATCH_VIEWS)/views.done || { echo "handoff: no views of the ECO slice"; exit 1; }
	$(MAKE) --no-print-directory slice-views-fresh SLICE_VIEWS_FRESH=$(abspath $(HANDOFF))/views_fresh \
	  TOP_SLICE_ODB=$(abspath $(PATCH_SLICE_DIR))/6_final.odb TOP_SLICE_SPEF=$(abspath $(PATCH_SLICE_DIR))/6_final.spef \
	  TOP_SLICE_CLOCK_TREE=1
	cmp $(TOP_SLICE_LEF) $(HANDOFF)/views_fresh/wfq_slice.lef
	for corner in SS TT FF; do \
	  cmp $(TOP_PATCH_VIEWS)/wfq_slice_$$corner.lib $(HANDOFF)/views_fresh/wfq_slice_$$corner.lib || exit 1; \
	  cp $(TOP_PATCH_VIEWS)/compare_$$corner.txt $(TOP_PATCH_VIEWS)/moves_$$corner.txt $(HANDOFF)/wfq_slice/ || exit 1; \
	  tail -1 $(TOP_PATCH_VIEWS)/moves_$$corner.txt; \
	done
	cp $(TOP_SLICE_LEF) $(addprefix $(TOP_PATCH_VIEWS)/,wfq_slice_SS.lib wfq_slice_TT.lib wfq_slice_FF.lib) $(HANDOFF)/wfq_slice/

	scripts/handoff/level.sh wfq_slice $(PATCH_SLICE_DIR) build/signoff/wfq_slice_eco $(HANDOFF)/wfq_slice
	scripts/handoff/level.sh wfq_top $(PATCH_TOP_DIR) build/signoff/wfq_top_eco $(HANDOFF)/wfq_top

	$(MAKE) --no-print-directory -f checks.mk audit-final AUDIT=build/audit_patch \
	  CHECKS_SLICE_RESULTS=$(PATCH_SLICE_DIR) CHECKS_TOP_RESULTS=$(PATCH_TOP_DIR)
	cp build/audit_patch/wfq_slice.txt $(HANDOFF)/wfq_slice/wfq_slice_cells.txt
	cp build/audit_patch/wfq_top.txt $(HANDOFF)/wfq_top/wfq_top_cells.txt

	HANDOFF_REPORTS="build/signoff/wfq_slice_eco/report.json build/signoff/wfq_top_eco/report.json" \
	  scripts/handoff/manifest.sh $(HANDOFF) $(PATCH_SLICE_DIR)/6_final.odb $(PATCH_TOP_DIR)/6_final.odb
	@cat $(HANDOFF)/manifest.txt

HANDOFF_10 := build/handoff_1.0
HANDOFF_SLICE_RESULTS := $(call final_results,build/flow/wfq_slice/results/asap7/wfq_slice)
HANDOFF_TOP_RESULTS := $(call final_results,build/flow/wfq_top/results/asap7/wfq_top)
HANDOFF_SLICE_ODB := $(HANDOFF_SLICE_RESULTS)/6_final.odb
HANDOFF_TOP_ODB := $(HANDOFF_TOP_RESULTS)/6_final.odb

# Release 1.0's hand-off from its own layouts. The slice's LEF and Liberty are the views that the top was closed
# against, so they come from the top's own folder, and the top must have read them from the slice layout that is
# handed off. The views are then written afresh from that layout: the LEF must be the same, and in each Liberty view
# every value must be the same except setup and hold times, which may be lower (the Vt swap of the slice's last ECO
# step can only speed its cells up). Anything else stops the hand-off.
.PHONY: handoff-1.0
handoff-1.0:
	rm -rf $(HANDOFF_10)
	mkdir -p $(HANDOFF_10)/wfq_slice $(HANDOFF_10)/wfq_top
	@test "$(TOP_SLICE_ODB)" = "$(abspath $(HANDOFF_SLICE_ODB))" || \
	  { echo "handoff: the top's slice views are of $(TOP_SLICE_ODB), not $(HANDOFF_SLICE_ODB)"; exit 1; }
	@test -f $(TOP_SLICE_LIB_SS) || { echo "handoff: the top has no slice views"; exit 1; }
	$(MAKE) --no-print-directory slice-views-fresh SLICE_VIEWS_FRESH=$(abspath $(HANDOFF_10))/views_fresh
	cmp $(TOP_SLICE_LEF) $(HANDOFF_10)/views_fresh/wfq_slice.lef
	for corner in SS TT FF; do \
	  $(PYTHON) scripts/handoff/views_dominate.py $(TOP_SLICE_VIEWS)/wfq_slice_$$corner.lib \
	    $(HANDOFF_10)/views_fresh/wfq_slice_$$corner.lib > $(HANDOFF_10)/views_fresh/compare_$$corner.txt || \
	    { cat $(HANDOFF_10)/views_fresh/compare_$$corner.txt; exit 1; }; \
	  tail -1 $(HANDOFF_10)/views_fresh/compare_$$corner.txt; \
	done
	@test $(TOP_SLICE_LIB_SS) -ot $(HANDOFF_TOP_ODB) || \
	  { echo "handoff: the slice views are newer than $(HANDOFF_TOP_ODB)"; exit 1; }
	cp $(TOP_SLICE_VIEW_FILES) $(HANDOFF_10)/wfq_slice/

	scripts/handoff/level.sh wfq_slice $(HANDOFF_SLICE_RESULTS) build/signoff/wfq_slice $(HANDOFF_10)/wfq_slice
	scripts/handoff/level.sh wfq_top $(HANDOFF_TOP_RESULTS) build/signoff/wfq_top $(HANDOFF_10)/wfq_top

	$(MAKE) --no-print-directory -f checks.mk audit-final \
	  CHECKS_SLICE_RESULTS=$(HANDOFF_SLICE_RESULTS) CHECKS_TOP_RESULTS=$(HANDOFF_TOP_RESULTS)
	cp build/audit/wfq_slice.txt $(HANDOFF_10)/wfq_slice/wfq_slice_cells.txt
	cp build/audit/wfq_top.txt $(HANDOFF_10)/wfq_top/wfq_top_cells.txt

	HANDOFF_REPORTS="build/signoff/wfq_slice/report.json build/signoff/wfq_top/report.json" \
	  scripts/handoff/manifest.sh $(HANDOFF_10) $(HANDOFF_SLICE_ODB) $(HANDOFF_TOP_ODB)
	@cat $(HANDOFF_10)/manifest.txt
