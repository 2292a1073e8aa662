TOP_FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
TOP_ROOT := $(abspath $(TOP_FLOW_DIR)/../..)

export DESIGN_NAME = wfq_top
export DESIGN_NICKNAME = wfq_top
export PLATFORM = asap7

# synthesis
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(sort $(wildcard \
  $(TOP_ROOT)/rtl/wfq_top*.sv \
  $(TOP_ROOT)/rtl/wfq_ingress_*.sv \
  $(TOP_ROOT)/rtl/wfq_crosspoint*.sv \
  $(TOP_ROOT)/rtl/wfq_column_*.sv \
  $(TOP_ROOT)/rtl/wfq_ahb_*.sv \
  $(TOP_ROOT)/rtl/wfq_counters*.sv \
  $(TOP_ROOT)/rtl/wfq_config*.sv \
  $(TOP_ROOT)/rtl/cell_*.sv))
export SDC_FILE = $(TOP_FLOW_DIR)/wfq_top.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1176
export CORNER = WC
export ASAP7_USE_VT = RVT LVT
export ADDER_MAP_FILE =
export SYNTH_MINIMUM_KEEP_SIZE = 0

# the slice as a hardened macro
export ADDITIONAL_LEFS = $(TOP_SLICE_LEF)
export ADDITIONAL_LIBS = $(TOP_SLICE_LIB_SS)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TOP_SLICE_LIB_SS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TOP_SLICE_LIB_FF)

# floorplan: the outline follows the slice abstract
export PRE_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/floorplan_size.tcl
export FOOTPRINT_TCL = $(TOP_FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(TOP_ROOT)/flow/common/scan_swap.tcl
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export MACRO_ROWS_HALO_X = 1.08
# a half-micron halo leaves two rows under each slice for its egress port buffers
export MACRO_ROWS_HALO_Y = 0.54
export TOP_SLICE_CHANNEL_UM = 12
export TOP_SIDE_UM = 9
export TOP_SLICE_SOUTH_UM = 2.16
export TOP_DROP_UM = 8
export TOP_BAND_WIRES = 550
export TOP_BAND_TRACK_SHARE = 0.33

# placement
# The band's cells fill about a fifth of it. A low target density spreads them over
# the whole band, so each column stays above the slice it feeds.
export PLACE_DENSITY = 0.30
# Port buffers are named, since buffer_ports on its own took the delay cell HB3xp67, which is off the approved list,
# and with the slices' slew limit the timing-driven placement then stopped on RSZ-2008 (no wire step meets the
# limit) at the one driving slice 7's egress_pull.
export BUFFER_PORTS_ARGS = -buffer_cell BUFx4f_ASAP7_75t_R

# the top's own chains, stitched once the cells have a location
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/scan_stitch.tcl
export TOP_SCAN_CHAINS_clk = 32 33 34 35
export TOP_SCAN_CHAINS_hclk = 36
export TOP_SCAN_LANE_UM = 4.32
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export SKIP_REPORT_METRICS = 1

# clock tree, routing and finishing
include $(TOP_FLOW_DIR)/backend.mk
