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
	touch $@

# merge and final report; the GDS merge with the spare slice waits for the slice's repair
$(TOP_BUILD)/spare.hash: FORCE
	$(call hash_inputs,flow/common/spare_merge.py,spare)

$(TOP_BUILD)/spare.done: $(TOP_BUILD)/spare_route.done $(TOP_BUILD)/spare.hash
	openroad -python -exit flow/common/spare_merge.py --placed $(TOP_SPARE_RESULTS)/6_0_spare_placed.odb \
	  --routed $(TOP_SPARE_RESULTS)/6_0_spare_route.odb --nets $(TOP_SPARE_RESULTS)/6_0_spare_nets.txt \
	  --release $(TOP_SPARE_RESULTS)/6_0_spare_release.txt --out $(TOP_SPARE_RESULTS)/6_1_fill.odb
	$(TOP_ORFS) FLOW_VARIANT=spare do-6_report
	touch $@

$(TOP_BUILD)/spare_repair.hash: FORCE
	$(call hash_inputs,$(SPARE_REPAIR_SCRIPTS),spare repair)

$(TOP_BUILD)/spare_repair.done: $(TOP_BUILD)/spare.done $(TOP_BUILD)/spare_repair.hash
	$(call spare_repair_stage,$(TOP_ORFS) NUM_CORES=$(ROUTE_CORES),$(TOP_SPARE_PLAN),$(TOP_SPARE_RESULTS))
	touch $@

$(TOP_BUILD)/spare_gds.done: $(TOP_BUILD)/spare_repair.done $(TOP_SPARE_VIEWS)/views.done $(SLICE_WORK)/spare_repair.done
	$(call spare_gds_stage,$(TOP_ORFS),$(TOP_SPARE_RESULTS),ADDITIONAL_GDS=$(TOP_SPARE_SLICE)/6_final.gds GDS_ALLOW_EMPTY="fake.*")
	touch $@

.PHONY: spare-top spare-route-top spare-repair-top slice-views-spare picture-top-spare
spare-route-top: $(TOP_BUILD)/spare_route.done
spare-repair-top: $(TOP_BUILD)/spare_repair.done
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
