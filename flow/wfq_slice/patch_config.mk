# The slice's configuration of release 1.0 with the functional patch of eco/ applied: the synthesis that the slice's
# functional ECO takes its new logic from, with release 1.0's settings. Only the patched sources differ.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk
PATCH_RTL := $(PROJECT_ROOT)/build/eco/rtl
export VERILOG_FILES := $(foreach f,$(VERILOG_FILES),$(if $(wildcard $(PATCH_RTL)/$(notdir $(f))),$(PATCH_RTL)/$(notdir $(f)),$(f)))
