# Spare ECO of release 1.1's finished top (flow variant spare), merged with the spare slice. The spare slice's views
# are written afresh and compared with those the top was closed against, as for the functional ECO.
TOP_SPARE_PLAN := flow/wfq_top/spares.txt
TOP_SPARE_RESULTS := $(TOP_BUILD)/results/asap7/wfq_top/spare
TOP_SPARE_VIEWS := $(TOP_BUILD)/slice_spare
TOP_SPARE_SLICE := $(abspath $(SLICE_SPARE_RESULTS))

$(TOP_SPARE_VIEWS)/views.done: $(SLICE_WORK)/spare_repair.done $(TOP_SLICE_VIEW_FILES)
	$(MAKE) --no-print-directory slice-views-fresh SLICE_VIEWS_FRESH=$(TOP_SPARE_VIEWS) \
	  TOP_SLICE_ODB=$(TOP_SPARE_SLICE)/6_final.odb TOP_SLICE_SPEF=$(TOP_SPARE_SLICE)/6_final.spef \
	  TOP_SLICE_CLOCK_TREE=1
	cmp $(TOP_SLICE_LEF) $(TOP_SPARE_VIEWS)/wfq_slice.lef
	@for corner in SS TT FF; do \
	  $(PYTHON) scripts/handoff/views_dominate.py $(TOP_SLICE_VIEWS)/wfq_slice_$$corner.lib \
	    $(TOP_SPARE_VIEWS)/wfq_slice_$$corner.lib > $(TOP_SPARE_VIEWS)/compare_$$corner.txt; \
	  status=$$?; if [ $$status -gt 1 ]; then tail -1 $(TOP_SPARE_VIEWS)/compare_$$corner.txt; exit 1; fi; \
	  $(PYTHON) scripts/handoff/views_moves.py $(TOP_SPARE_VIEWS)/compare_$$corner.txt \
	    > $(TOP_SPARE_VIEWS)/moves_$$corner.txt || exit 1; \
	  echo "$$corner:"; cat $(TOP_SPARE_VIEWS)/moves_$$corner.txt; \
	  $(PYTHON) scripts/handoff/views_dominate.py $(TOP_PATCH_VIEWS)/wfq_slice_$$corner.lib \
	    $(TOP_SPARE_VIEWS)/wfq_slice_$$corner.lib > $(TOP_SPARE_VIEWS)/compare_patch_$$corner.txt; \
	  status=$$?; if [ $$status -gt 1 ]; then tail -1 $(TOP_SPARE_VIEWS)/compare_patch_$$corner.txt; exit 1; fi; \
	  $(PYTHON) scripts/handoff/views_moves.py $(TOP_SPARE_VIEWS)/compare_patch_$$corner.txt \
	    > $(TOP_SPARE_VIEWS)/moves_patch_$$corner.txt || exit 1; \
	  echo "$$corner against release 1.1's views:"; cat $(TOP_SPARE_VIEWS)/moves_patch_$$corner.txt; \
	done
	touch $@

$(TOP_BUILD)/spare_route.hash: FORCE
	$(call hash_inputs,$(SPARE_SCRIPTS) flow/common/spare.mk $(TOP_SPARE_PLAN),spare route $(SPARE_ROUNDS))

$(TOP_BUILD)/spare_route.done: $(TOP_BUILD)/patch.done $(TOP_BUILD)/spare_route.hash
	$(call spare_stage,$(TOP_ORFS),$(TOP_PATCH_RESULTS),$(TOP_SPARE_RESULTS),$(TOP_SPARE_PLAN),M2-M7)
	cp $(TOP_SPARE_RESULTS)/6_0_spare_route.odb $(TOP_SPARE_RESULTS)/6_0_spare_route_held.odb
	cp $(TOP_SPARE_RESULTS)/6_0_spare_release.txt $(TOP_SPARE_RESULTS)/6_0_spare_release_held.txt
	touch $@

# The merged layout is checked around each group. Held nets that the markers on spares name are routed again in the
# scratch copy, and the merge and check repeat, so that no net is routed in the whole layout, whose incremental
# detailed route takes more than half an hour a pass at the top. Each run starts from the held route's results.
SPARE_CHECK_ROUNDS ?= 4
define spare_check_rounds
	cp $(1)/6_0_spare_route_held.odb $(1)/6_0_spare_route.odb
	cp $(1)/6_0_spare_release_held.txt $(1)/6_0_spare_release.txt
	check=1; \
	while :; do \
	  openroad -python -exit flow/common/spare_merge.py --placed $(1)/6_0_spare_placed.odb \
	    --routed $(1)/6_0_spare_route.odb --nets $(1)/6_0_spare_nets.txt --release $(1)/6_0_spare_release.txt \
	    --out $(1)/6_1_fill.odb || exit 1; \
	  status=0; \
	  SPARE_CHECK_ODB=$(1)/6_1_fill.odb SPARE_PREFIX=$(call spare_prefix,$(2)) SPARE_CHECK_THREADS=$(ROUTE_CORES) \
	    SPARE_CHECK_REPORT=$(1)/6_0_spare_check_$$check.rpt SPARE_CHECK_NETS=$(1)/6_0_spare_nets.txt \
	    SPARE_CHECK_RELEASE=$(1)/6_0_spare_release.txt \
	    openroad -exit -no_init -no_splash flow/common/spare_check.tcl > $(1)/6_0_spare_check_$$check.log 2>&1 \
	    || status=$$?; \
	  grep -E "^spare check" $(1)/6_0_spare_check_$$check.log; \
	  [ $$status = 0 ] && break; \
	  [ $$status = 3 ] || exit 1; \
	  [ $$check -ge $(SPARE_CHECK_ROUNDS) ] && { echo "spare check: markers on spares left after the last check"; exit 1; }; \
	  check=$$((check + 1)); \
$(call spare_route_rounds,$(1),$(2),$(3),c$${check}_); \
	done
endef

$(TOP_BUILD)/spare.hash: FORCE
	$(call hash_inputs,flow/common/spare_merge.py flow/common/spare_check.tcl flow/common/spare_route.py,spare check $(SPARE_CHECK_ROUNDS) $(SPARE_ROUNDS))

$(TOP_BUILD)/spare.done: $(TOP_BUILD)/spare_route.done $(TOP_BUILD)/spare.hash
	$(call spare_check_rounds,$(TOP_SPARE_RESULTS),$(TOP_SPARE_PLAN),M2-M7)
	$(TOP_ORFS) FLOW_VARIANT=spare do-6_report
	touch $@

$(TOP_BUILD)/spare_gds.done: $(TOP_BUILD)/spare.done $(TOP_SPARE_VIEWS)/views.done $(SLICE_WORK)/spare_repair.done
	$(call spare_gds_stage,$(TOP_ORFS),$(TOP_SPARE_RESULTS),ADDITIONAL_GDS=$(TOP_SPARE_SLICE)/6_final.gds GDS_ALLOW_EMPTY="fake.*")
	touch $@

.PHONY: spare-top spare-route-top spare-check-top slice-views-spare picture-top-spare
spare-route-top: $(TOP_BUILD)/spare_route.done
spare-check-top: $(TOP_BUILD)/spare.done
slice-views-spare: $(TOP_SPARE_VIEWS)/views.done
spare-top: $(TOP_BUILD)/spare_gds.done

TOP_SPARE_PICTURE := $(TOP_BUILD)/wfq_top_spare.png
picture-top-spare: $(TOP_BUILD)/spare_gds.done
	PICTURE_ODB=$(TOP_SPARE_RESULTS)/6_final.odb PICTURE_BOXES=$(TOP_BUILD)/picture_spare.txt \
	  PICTURE_MARK="$(call spare_prefix,$(TOP_SPARE_PLAN))*" \
	  openroad -no_init -no_splash -exit scripts/layout_boxes.tcl > $(TOP_BUILD)/picture_spare.log
	@grep "cells marked" $(TOP_BUILD)/picture_spare.log
	klayout -zz -r scripts/layout_picture.py -rd boxes=$(TOP_BUILD)/picture_spare.txt -rd png=$(TOP_SPARE_PICTURE)
	@ls -l $(TOP_SPARE_PICTURE)
