PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SLICE_FLOW := $(PROJECT_ROOT)/flow/wfq_slice
COMMON_FLOW := $(PROJECT_ROOT)/flow/common

export DESIGN_NAME = wfq_slice
export DESIGN_NICKNAME = wfq_slice
export PLATFORM = asap7

# sources, from the design description
SLICE_DESIGN := $(PROJECT_ROOT)/designs/wfq_slice.json
SLICE_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(SLICE_DESIGN))
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(SLICE_FILES))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(SLICE_FLOW)/wfq_slice.sdc
export FLOW_SDC = $(SDC_FILE)

# macros
SLICE_MACROS = fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach macro,$(SLICE_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(SLICE_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# libraries: flops and clock buffers take the first vt
export ASAP7_USE_VT = RVT LVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
export ABC_CLOCK_PERIOD_IN_PS = 1176
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ADDER_MAP_FILE =
export SYNTH_REPEATABLE_BUILD = 1

# floorplan
export PRE_FLOORPLAN_TCL = $(SLICE_FLOW)/floorplan_size.tcl
export POST_FLOORPLAN_TCL = $(COMMON_FLOW)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(SLICE_FLOW)/macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(SLICE_FLOW)/pdn.tcl
export SLICE_UTILIZATION = 54
export HOLD_BUFFER_HALO = 4.32

# placement: chains are stitched before the pins are placed, so the port buffering sees them
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(COMMON_FLOW)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(SLICE_FLOW)/pins.tcl
export PLACE_PINS_ARGS = -min_distance 0.4
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export SCAN_CHAINS = 4

# repair margins and layers, from the floorplan's repair on
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export SKIP_REPORT_METRICS = 1

# clock tree, routing and finishing
include $(SLICE_FLOW)/backend.mk
