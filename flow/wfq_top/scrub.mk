# Top of release 1.3. The top's own layout is release 1.0's, unchanged, as in release 1.1: its finished files are
# copied into the flow variant scrub and its GDS is merged with the slice of release 1.3. That slice's views are
# written afresh, each corner in a session of its own, and compared with those the top was closed against.
TOP_SCRUB_RESULTS := $(TOP_BUILD)/results/asap7/wfq_top/scrub
TOP_SCRUB_VIEWS := $(TOP_BUILD)/slice_scrub
TOP_SCRUB_SLICE := $(abspath $(SLICE_SCRUB_RESULTS))

$(TOP_SCRUB_VIEWS)/views.done: $(SLICE_WORK)/scrub.done $(TOP_SLICE_VIEW_FILES)
	$(call slice_views_against_top,$(TOP_SCRUB_VIEWS),$(TOP_SCRUB_SLICE))
	touch $@

$(TOP_BUILD)/scrub.done: $(TOP_BUILD)/eco_ports.done $(SLICE_WORK)/scrub.done $(TOP_SCRUB_VIEWS)/views.done
	rm -rf $(TOP_SCRUB_RESULTS)
	mkdir -p $(TOP_SCRUB_RESULTS) $(TOP_BUILD)/logs/asap7/wfq_top/scrub $(TOP_BUILD)/reports/asap7/wfq_top/scrub
	cp $(addprefix $(TOP_ECO_RESULTS)/,6_final.odb 6_final.def 6_final.v 6_final.sdc 6_final.spef) $(TOP_SCRUB_RESULTS)/
	$(TOP_ORFS) FLOW_VARIANT=scrub ADDITIONAL_GDS=$(TOP_SCRUB_SLICE)/6_final.gds GDS_ALLOW_EMPTY="fake.*" do-gds
	touch $@

.PHONY: scrub-top slice-views-scrub
slice-views-scrub: $(TOP_SCRUB_VIEWS)/views.done
scrub-top: $(TOP_BUILD)/scrub.done
