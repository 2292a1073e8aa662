HANDOFF := build/handoff
PATCH_SLICE_DIR := build/flow/wfq_slice/results/asap7/wfq_slice/patch
PATCH_TOP_DIR := build/flow/wfq_top/results/asap7/wfq_top/patch

SPARE_SLICE_DIR := build/flow/wfq_slice/results/asap7/wfq_slice/spare
SPARE_TOP_DIR := build/flow/wfq_top/results/asap7/wfq_top/spare

# Hand-off of an ECO release: views, netlists, parasitics and constraints of both ECO layouts, as sign-off of the ECO
# configurations read them. The slice's LEF must be the one the top was closed against, and its Liberty views are
# those written from the ECO slice, which the ECO top's sign-off and flat timing read. They are written once more
# here and must equal those. The values that moved against the views the top was closed against are listed and
# summarised beside them (compare_CORNER.txt, moves_CORNER.txt). The manifest is written last, so a hand-off without
# one is incomplete.
# $(1) hand-off folder, $(2) slice results, $(3) top results, $(4) views of the ECO slice, $(5) sign-off folders'
# suffix, $(6) audit folder
define handoff_eco
	rm -rf $(1)
	mkdir -p $(1)/wfq_slice $(1)/wfq_top
	@test -f $(4)/views.done || { echo "handoff: no views of the ECO slice"; exit 1; }
	$(MAKE) --no-print-directory slice-views-fresh SLICE_VIEWS_FRESH=$(abspath $(1))/views_fresh \
	  TOP_SLICE_ODB=$(abspath $(2))/6_final.odb TOP_SLICE_SPEF=$(abspath $(2))/6_final.spef \
	  TOP_SLICE_CLOCK_TREE=1
	cmp $(TOP_SLICE_LEF) $(1)/views_fresh/wfq_slice.lef
	for corner in SS TT FF; do \
	  cmp $(4)/wfq_slice_$$corner.lib $(1)/views_fresh/wfq_slice_$$corner.lib || exit 1; \
	  cp $(4)/compare_$$corner.txt $(4)/moves_$$corner.txt $(1)/wfq_slice/ || exit 1; \
	  tail -1 $(4)/moves_$$corner.txt; \
	done
	cp $(TOP_SLICE_LEF) $(addprefix $(4)/,wfq_slice_SS.lib wfq_slice_TT.lib wfq_slice_FF.lib) $(1)/wfq_slice/

	scripts/handoff/level.sh wfq_slice $(2) build/signoff/wfq_slice_$(5) $(1)/wfq_slice
	scripts/handoff/level.sh wfq_top $(3) build/signoff/wfq_top_$(5) $(1)/wfq_top

	$(MAKE) --no-print-directory -f checks.mk audit-final AUDIT=$(6) \
	  CHECKS_SLICE_RESULTS=$(2) CHECKS_TOP_RESULTS=$(3)
	cp $(6)/wfq_slice.txt $(1)/wfq_slice/wfq_slice_cells.txt
	cp $(6)/wfq_top.txt $(1)/wfq_top/wfq_top_cells.txt

	HANDOFF_REPORTS="build/signoff/wfq_slice_$(5)/report.json build/signoff/wfq_top_$(5)/report.json" \
	  scripts/handoff/manifest.sh $(1) $(2)/6_final.odb $(3)/6_final.odb
	@cat $(1)/manifest.txt
endef

# release 1.3, the scrub ECO's layouts, release 1.2, the spare layouts, and release 1.1, the functional ECO's layouts
SCRUB_SLICE_DIR := build/flow/wfq_slice/results/asap7/wfq_slice/scrub
SCRUB_TOP_DIR := build/flow/wfq_top/results/asap7/wfq_top/scrub
.PHONY: handoff-1.2 handoff-1.1
handoff:
	$(call handoff_eco,$(HANDOFF),$(SCRUB_SLICE_DIR),$(SCRUB_TOP_DIR),$(TOP_SCRUB_VIEWS),scrub,build/audit_scrub)

handoff-1.2:
	$(call handoff_eco,build/handoff_1.2,$(SPARE_SLICE_DIR),$(SPARE_TOP_DIR),$(TOP_SPARE_VIEWS),spare,build/audit_spare)

handoff-1.1:
	$(call handoff_eco,build/handoff_1.1,$(PATCH_SLICE_DIR),$(PATCH_TOP_DIR),$(TOP_PATCH_VIEWS),eco,build/audit_patch)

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
