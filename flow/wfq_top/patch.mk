# Top of the functional ECO. The top's own layout is release 1.0's, unchanged: its finished files are copied into the
# flow variant patch and its GDS is merged again with the patched slice. The patched slice's views are written afresh,
# each corner in a session of its own, and compared with those the top was closed against.
TOP_PATCH_RESULTS := $(TOP_BUILD)/results/asap7/wfq_top/patch
TOP_PATCH_VIEWS := $(TOP_BUILD)/slice_patch
TOP_PATCH_SLICE := $(abspath $(SLICE_PATCH_RESULTS))

# Setup and hold times of the views may only fall, and every other value must stay as it is
# (scripts/handoff/views_dominate.py). A value that moves against the top stops the stage and is named in
# compare_CORNER.txt.
$(TOP_PATCH_VIEWS)/views.done: $(SLICE_WORK)/patch.done $(TOP_SLICE_VIEW_FILES)
	$(MAKE) --no-print-directory slice-views-fresh SLICE_VIEWS_FRESH=$(TOP_PATCH_VIEWS) \
	  TOP_SLICE_ODB=$(TOP_PATCH_SLICE)/6_final.odb TOP_SLICE_SPEF=$(TOP_PATCH_SLICE)/6_final.spef \
	  TOP_SLICE_CLOCK_TREE=1
	cmp $(TOP_SLICE_LEF) $(TOP_PATCH_VIEWS)/wfq_slice.lef
	@status=0; for corner in SS TT FF; do \
	  $(PYTHON) scripts/handoff/views_dominate.py $(TOP_SLICE_VIEWS)/wfq_slice_$$corner.lib \
	    $(TOP_PATCH_VIEWS)/wfq_slice_$$corner.lib > $(TOP_PATCH_VIEWS)/compare_$$corner.txt || status=1; \
	  tail -1 $(TOP_PATCH_VIEWS)/compare_$$corner.txt; \
	done; exit $$status
	touch $@

$(TOP_BUILD)/patch.done: $(TOP_BUILD)/eco_ports.done $(SLICE_WORK)/patch.done $(TOP_PATCH_VIEWS)/views.done
	rm -rf $(TOP_PATCH_RESULTS)
	mkdir -p $(TOP_PATCH_RESULTS)
	cp $(addprefix $(TOP_ECO_RESULTS)/,6_final.odb 6_final.def 6_final.v 6_final.sdc 6_final.spef) $(TOP_PATCH_RESULTS)/
	$(TOP_ORFS) FLOW_VARIANT=patch ADDITIONAL_GDS=$(TOP_PATCH_SLICE)/6_final.gds GDS_ALLOW_EMPTY="fake.*" do-gds
	touch $@

.PHONY: patch-top slice-views-patch
slice-views-patch: $(TOP_PATCH_VIEWS)/views.done
patch-top: $(TOP_BUILD)/patch.done
