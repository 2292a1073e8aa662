# The slice's configuration of release 1.0 with release 1.1's patch and the scrub's force rule applied: the synthesis
# that release 1.3's functional ECO takes its new logic from, with release 1.0's settings. Only the patched sources
# differ.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk
SCRUB_RTL_DIR := $(PROJECT_ROOT)/build/eco_scrub/rtl
export VERILOG_FILES := $(foreach f,$(VERILOG_FILES),$(if $(wildcard $(SCRUB_RTL_DIR)/$(notdir $(f))),$(SCRUB_RTL_DIR)/$(notdir $(f)),$(f)))
