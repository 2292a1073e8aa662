# DRC repair of a spare layout after its finish, with the final report, and the GDS merge after it
# $(1) ORFS call, $(2) plan, $(3) spare results
# The merge runs again first, so that the repair always starts from the routed spares.
SPARE_REPAIR_SCRIPTS := flow/common/spare_repair.tcl flow/common/eco_steps.tcl flow/wfq_slice/eco_route.tcl \
  flow/common/spare_repair.mk flow/common/spare_merge.py
define spare_repair_stage
	openroad -python -exit flow/common/spare_merge.py --placed $(3)/6_0_spare_placed.odb \
	  --routed $(3)/6_0_spare_route.odb --nets $(3)/6_0_spare_nets.txt --release $(3)/6_0_spare_release.txt \
	  --out $(3)/6_1_fill.odb
	$(1) FLOW_VARIANT=spare SPARE_PREFIX=$(call spare_prefix,$(2)) RUN_SCRIPT=$(ROOT)/flow/common/spare_repair.tcl \
	  RUN_LOG_NAME_STEM=6_0_spare_repair run
	$(1) FLOW_VARIANT=spare do-6_report
endef

# $(1) ORFS call, $(2) spare results, $(3) extra ORFS arguments of the GDS merge
define spare_gds_stage
	$(1) FLOW_VARIANT=spare $(3) do-gds
	cp $(2)/6_1_fill.sdc $(2)/6_final.sdc
endef
