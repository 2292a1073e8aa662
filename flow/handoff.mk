HANDOFF := build/handoff
HANDOFF_SLICE_RESULTS := $(call final_results,build/flow/wfq_slice/results/asap7/wfq_slice)
HANDOFF_TOP_RESULTS := $(call final_results,build/flow/wfq_top/results/asap7/wfq_top)
HANDOFF_SLICE_ODB := $(HANDOFF_SLICE_RESULTS)/6_final.odb
HANDOFF_TOP_ODB := $(HANDOFF_TOP_RESULTS)/6_final.odb

# Views, netlists, parasitics and constraints of both levels from the layouts that sign-off reads. The manifest is
# written last, so a hand-off without one is incomplete.
handoff:
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/wfq_slice $(HANDOFF)/wfq_top

# The slice's LEF and Liberty are the views that the top was closed against, so they come from the top's own
# folder, and the top must have read them from the slice layout that is handed off. The views are then written
# afresh from that layout into build/handoff/views_fresh: the LEF must be the same, and in each Liberty view every
# value must be the same except setup and hold times, which may be lower (the Vt swap of the slice's last ECO step
# can only speed its cells up; scripts/handoff/views_dominate.py). Anything else stops the hand-off.
	@test "$(TOP_SLICE_ODB)" = "$(abspath $(HANDOFF_SLICE_ODB))" || \
	  { echo "handoff: the top's slice views are of $(TOP_SLICE_ODB), not $(HANDOFF_SLICE_ODB)"; exit 1; }
	@test -f $(TOP_SLICE_LIB_SS) || { echo "handoff: the top has no slice views"; exit 1; }
	$(MAKE) --no-print-directory slice-views-fresh SLICE_VIEWS_FRESH=$(abspath $(HANDOFF))/views_fresh
	cmp $(TOP_SLICE_LEF) $(HANDOFF)/views_fresh/wfq_slice.lef
	for corner in SS TT FF; do \
	  $(PYTHON) scripts/handoff/views_dominate.py $(TOP_SLICE_VIEWS)/wfq_slice_$$corner.lib \
	    $(HANDOFF)/views_fresh/wfq_slice_$$corner.lib > $(HANDOFF)/views_fresh/compare_$$corner.txt || \
	    { cat $(HANDOFF)/views_fresh/compare_$$corner.txt; exit 1; }; \
	  tail -1 $(HANDOFF)/views_fresh/compare_$$corner.txt; \
	done
	@test $(TOP_SLICE_LIB_SS) -ot $(HANDOFF_TOP_ODB) || \
	  { echo "handoff: the slice views are newer than $(HANDOFF_TOP_ODB)"; exit 1; }
	cp $(TOP_SLICE_VIEW_FILES) $(HANDOFF)/wfq_slice/

	scripts/handoff/level.sh wfq_slice $(HANDOFF_SLICE_RESULTS) build/signoff/wfq_slice $(HANDOFF)/wfq_slice
	scripts/handoff/level.sh wfq_top $(HANDOFF_TOP_RESULTS) build/signoff/wfq_top $(HANDOFF)/wfq_top

	$(MAKE) --no-print-directory -f checks.mk audit-final \
	  CHECKS_SLICE_RESULTS=$(HANDOFF_SLICE_RESULTS) CHECKS_TOP_RESULTS=$(HANDOFF_TOP_RESULTS)
	cp build/audit/wfq_slice.txt $(HANDOFF)/wfq_slice/wfq_slice_cells.txt
	cp build/audit/wfq_top.txt $(HANDOFF)/wfq_top/wfq_top_cells.txt

	scripts/handoff/manifest.sh $(HANDOFF) $(HANDOFF_SLICE_ODB) $(HANDOFF_TOP_ODB)
	@cat $(HANDOFF)/manifest.txt
