# clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export COMMON_FLOW_DIR = $(COMMON_FLOW)
export PRE_CTS_TCL = $(SLICE_FLOW)/pre_cts.tcl
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx4f_ASAP7_75t_R
export POST_CTS_TCL = $(COMMON_FLOW)/post_cts.tcl

# ECO
# Hold is repaired to 21 ps on the extracted layout: the flow's 15 ps, which the
# reroute left at 11.5 ps at sign-off (run R22), and 6 ps more, because flat
# timing across the top reads hold inside a slice 4 to 6 ps worse than the slice
# alone does.
export ECO_HOLD_SLACK_MARGIN = 21
