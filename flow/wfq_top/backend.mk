# clock tree
# The tree builder reads each slice's insertion delay from its view and clocks the
# slice pin that much earlier than the band's registers.
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/cts_wire.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW_DIR)/cts_repair.tcl
export TOP_COMMON_DIR = $(TOP_ROOT)/flow/common
export TOP_SDC_FILE = $(TOP_FLOW_DIR)/wfq_top.sdc
# The band's registers stand far apart at its low density. Leaf clusters of 50 um
# gave leaf nets of over 200 ps and a skew that hold repair could not close.
export CTS_CLUSTER_DIAMETER = 20
export CTS_CLUSTER_SIZE = 16

# finishing
# The platform gives M8 and M9 no resistance, which stops the grid analysis of
# the final report.
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/final_layers.tcl

# global route
# Hold repair at global route stalls on the scan paths between gated and free
# clock branches (about 70 buffers a minute for no gain), so timing is repaired
# after the tree and again by the ECO on the routed layout, not here. Slew is
# repaired here on the global route's wires (grt_repair.tcl).
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/grt_repair.tcl
