# Top of release 1.4. The top's own layout is release 1.0's, unchanged: its finished files are copied into the flow
# variant age and its GDS is merged with the slice of release 1.4. That slice's views are written afresh, each corner
# in a session of its own, and compared with those the top was closed against.
TOP_AGE_RESULTS := $(TOP_BUILD)/results/asap7/wfq_top/age
TOP_AGE_VIEWS := $(TOP_BUILD)/slice_age
TOP_AGE_SLICE := $(abspath $(SLICE_AGE_RESULTS))

$(TOP_AGE_VIEWS)/views.done: $(SLICE_WORK)/age.done $(TOP_SLICE_VIEW_FILES)
	$(call slice_views_against_top,$(TOP_AGE_VIEWS),$(TOP_AGE_SLICE))
	touch $@

$(TOP_BUILD)/age.done: $(TOP_BUILD)/eco_ports.done $(SLICE_WORK)/age.done $(TOP_AGE_VIEWS)/views.done
	rm -rf $(TOP_AGE_RESULTS)
	mkdir -p $(TOP_AGE_RESULTS) $(TOP_BUILD)/logs/asap7/wfq_top/age $(TOP_BUILD)/reports/asap7/wfq_top/age
	cp $(addprefix $(TOP_ECO_RESULTS)/,6_final.odb 6_final.def 6_final.v 6_final.sdc 6_final.spef) $(TOP_AGE_RESULTS)/
	$(TOP_ORFS) FLOW_VARIANT=age ADDITIONAL_GDS=$(TOP_AGE_SLICE)/6_final.gds GDS_ALLOW_EMPTY="fake.*" do-gds
	touch $@

.PHONY: age-top slice-views-age
slice-views-age: $(TOP_AGE_VIEWS)/views.done
age-top: $(TOP_BUILD)/age.done
