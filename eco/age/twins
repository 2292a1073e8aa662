# New register (glob), then the register of release 1.3 whose value it stands for where the ages change nothing, or
# the value it holds there. With every age at zero and the crossing flag low the enqueue reads every last tag as
# release 1.3 does. Age flops and stage1_aged take their clock, scan enable and chain place from the stage's own
# edits (age_edits.tcl), time_bit_q from time_q[45].
u_enqueue/age_low* 0
u_enqueue/age_high* 0
u_enqueue/stage1_aged* 0
u_enqueue/time_bit_q* u_enqueue/time_q\[45\]$_DFF_P_
