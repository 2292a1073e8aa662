# Spare ECO of release 1.1's finished slice (flow variant spare)
SLICE_SPARE_PLAN := flow/wfq_slice/spares.txt
SLICE_SPARE_RESULTS := $(SLICE_WORK)/results/asap7/wfq_slice/spare

$(SLICE_WORK)/spare_route.hash: FORCE
	$(call hash_inputs,$(SPARE_SCRIPTS) flow/common/spare.mk $(SLICE_SPARE_PLAN),spare route $(SPARE_ROUNDS))

$(SLICE_WORK)/spare_route.done: $(SLICE_WORK)/patch.done $(SLICE_WORK)/spare_route.hash
	$(call spare_stage,$(SLICE_ORFS) NUM_CORES=$(ROUTE_CORES),$(SLICE_PATCH_RESULTS),$(SLICE_SPARE_RESULTS),$(SLICE_SPARE_PLAN),M2-M6)
	touch $@

$(SLICE_WORK)/spare.hash: FORCE
	$(call hash_inputs,flow/common/spare_merge.py flow/common/spare.mk,spare)

$(SLICE_WORK)/spare.done: $(SLICE_WORK)/spare_route.done $(SLICE_WORK)/spare.hash
	$(call spare_finish,$(SLICE_ORFS),$(SLICE_SPARE_RESULTS),)
	touch $@

$(SLICE_WORK)/spare_repair.hash: FORCE
	$(call hash_inputs,$(SPARE_REPAIR_SCRIPTS),spare repair)

$(SLICE_WORK)/spare_repair.done: $(SLICE_WORK)/spare.done $(SLICE_WORK)/spare_repair.hash
	$(call spare_repair_stage,$(SLICE_ORFS) NUM_CORES=$(ROUTE_CORES),$(SLICE_SPARE_PLAN),$(SLICE_SPARE_RESULTS))
	$(call spare_gds_stage,$(SLICE_ORFS),$(SLICE_SPARE_RESULTS),)
	touch $@

.PHONY: spare-slice picture-slice-spare
spare-slice: $(SLICE_WORK)/spare_repair.done

SLICE_SPARE_PICTURE := $(SLICE_WORK)/wfq_slice_spare.png
picture-slice-spare: $(SLICE_WORK)/spare_repair.done
	PICTURE_ODB=$(SLICE_SPARE_RESULTS)/6_final.odb PICTURE_BOXES=$(SLICE_WORK)/picture_spare.txt \
	  PICTURE_MARK="$(call spare_prefix,$(SLICE_SPARE_PLAN))*" \
	  openroad -no_init -no_splash -exit scripts/layout_boxes.tcl > $(SLICE_WORK)/picture_spare.log
	@grep "cells marked" $(SLICE_WORK)/picture_spare.log
	klayout -zz -r scripts/layout_picture.py -rd boxes=$(SLICE_WORK)/picture_spare.txt -rd png=$(SLICE_SPARE_PICTURE)
	@ls -l $(SLICE_SPARE_PICTURE)
