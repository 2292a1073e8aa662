# DRC repair of a spare layout after its finish, then the final report and GDS again
# $(1) ORFS call, $(2) spare results, $(3) plan, $(4) extra ORFS arguments of the GDS merge
SPARE_REPAIR_SCRIPTS := flow/common/spare_repair.tcl flow/common/eco_steps.tcl flow/wfq_slice/eco_route.tcl \
  flow/common/spare_repair.mk
define spare_repair_stage
	$(1) FLOW_VARIANT=spare SPARE_PREFIX=$(call spare_prefix,$(3)) RUN_SCRIPT=$(ROOT)/flow/common/spare_repair.tcl \
	  RUN_LOG_NAME_STEM=6_0_spare_repair run
	$(1) FLOW_VARIANT=spare do-6_report
	$(1) FLOW_VARIANT=spare $(4) do-gds
	cp $(2)/6_1_fill.sdc $(2)/6_final.sdc
endef
