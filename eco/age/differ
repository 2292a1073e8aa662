# Macro pins (glob) that release 1.3, its scrub idle, drives otherwise than release 1.4 only while they are not used:
# a flow-state bank's addresses and write data, which the scrub steered while no other request was made. The patched
# layout must still equal release 1.4's synthesis at them.
macro:u_enqueue/g_bank*u_flow_state/u_macro/raddr_in*
macro:u_enqueue/g_bank*u_flow_state/u_macro/waddr_in*
macro:u_enqueue/g_bank*u_flow_state/u_macro/wdata_in*
