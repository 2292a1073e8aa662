# clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export COMMON_FLOW_DIR = $(COMMON_FLOW)
export PRE_CTS_TCL = $(SLICE_FLOW)/pre_cts.tcl
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx4f_ASAP7_75t_R
export POST_CTS_TCL = $(COMMON_FLOW)/post_cts.tcl
