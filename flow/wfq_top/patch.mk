# Top of the functional ECO. The top's own layout is release 1.0's, unchanged: its finished files are copied into the
# flow variant patch and its GDS is merged again with the patched slice. The patched slice's views are written afresh,
# each corner in a session of its own, and compared with those the top was closed against.
TOP_PATCH_RESULTS := $(TOP_BUILD)/results/asap7/wfq_top/patch
TOP_PATCH_VIEWS := $(TOP_BUILD)/slice_patch
TOP_PATCH_SLICE := $(abspath $(SLICE_PATCH_RESULTS))

# The LEF must be equal. In the Liberty views a setup or hold time that falls is covered by the views the top was
# closed against (scripts/handoff/views_dominate.py); every value that moved against the top is listed in
# compare_CORNER.txt and summarised by kind, with its largest move, in moves_CORNER.txt. Those views are the ones that
# the ECO top's sign-off and flat timing read, so a move that the top does not absorb fails there. A view that the
# comparison cannot read, or that differs in shape, stops the stage.
# fresh views of a finished slice in folder $(1), from its results in $(2), compared with the top's
define slice_views_against_top
	$(MAKE) --no-print-directory slice-views-fresh SLICE_VIEWS_FRESH=$(1) \
	  TOP_SLICE_ODB=$(2)/6_final.odb TOP_SLICE_SPEF=$(2)/6_final.spef \
	  TOP_SLICE_CLOCK_TREE=1
	cmp $(TOP_SLICE_LEF) $(1)/wfq_slice.lef
	@for corner in SS TT FF; do \
	  $(PYTHON) scripts/handoff/views_dominate.py $(TOP_SLICE_VIEWS)/wfq_slice_$$corner.lib \
	    $(1)/wfq_slice_$$corner.lib > $(1)/compare_$$corner.txt; \
	  status=$$?; if [ $$status -gt 1 ]; then tail -1 $(1)/compare_$$corner.txt; exit 1; fi; \
	  $(PYTHON) scripts/handoff/views_moves.py $(1)/compare_$$corner.txt \
	    > $(1)/moves_$$corner.txt || exit 1; \
	  echo "$$corner:"; cat $(1)/moves_$$corner.txt; \
	done
endef

$(TOP_PATCH_VIEWS)/views.done: $(SLICE_WORK)/patch.done $(TOP_SLICE_VIEW_FILES)
	$(call slice_views_against_top,$(TOP_PATCH_VIEWS),$(TOP_PATCH_SLICE))
	touch $@

$(TOP_BUILD)/patch.done: $(TOP_BUILD)/eco_ports.done $(SLICE_WORK)/patch.done $(TOP_PATCH_VIEWS)/views.done
	rm -rf $(TOP_PATCH_RESULTS)
	mkdir -p $(TOP_PATCH_RESULTS) $(TOP_BUILD)/logs/asap7/wfq_top/patch $(TOP_BUILD)/reports/asap7/wfq_top/patch
	cp $(addprefix $(TOP_ECO_RESULTS)/,6_final.odb 6_final.def 6_final.v 6_final.sdc 6_final.spef) $(TOP_PATCH_RESULTS)/
	$(TOP_ORFS) FLOW_VARIANT=patch ADDITIONAL_GDS=$(TOP_PATCH_SLICE)/6_final.gds GDS_ALLOW_EMPTY="fake.*" do-gds
	touch $@

.PHONY: patch-top slice-views-patch
slice-views-patch: $(TOP_PATCH_VIEWS)/views.done
patch-top: $(TOP_BUILD)/patch.done
