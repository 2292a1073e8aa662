# The slice's configuration of release 1.0 with the patched sources of release 1.4 (release 1.1's patch, the scrub's
# force rule and the flow ages): the synthesis that release 1.4's functional ECO takes its new logic from, with
# release 1.0's settings. Only the patched sources differ.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk
AGE_RTL_DIR := $(PROJECT_ROOT)/build/eco_age/rtl
export VERILOG_FILES := $(foreach f,$(VERILOG_FILES),$(if $(wildcard $(AGE_RTL_DIR)/$(notdir $(f))),$(AGE_RTL_DIR)/$(notdir $(f)),$(f)))
# the ages make the scrub serve no function, so release 1.4 has none
export VERILOG_FILES := $(filter-out %/wfq_scrub.sv,$(VERILOG_FILES))
