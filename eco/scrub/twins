# New register of the mended scrub, then the register of release 1.1 whose clock leaf, scan-enable leaf and chain
# place it takes, and whose value it stands for when the patch is checked against release 1.1's behaviour.
# time_moved takes kept_out[4]'s value there, so that the force condition kept_out[4] && time_moved equals release
# 1.1's kept_out[4]. Only the mend's own logic reads pass_time and previous_pass_time, so their twins choose only
# their place: the copy of V's bit that pass_time samples.
u_enqueue/u_scrub/pass_time\[0\]$_SDFFE_PN0P_ u_enqueue/time_q\[40\]$_DFF_P_
u_enqueue/u_scrub/pass_time\[1\]$_SDFFE_PN0P_ u_enqueue/time_q\[41\]$_DFF_P_
u_enqueue/u_scrub/pass_time\[2\]$_SDFFE_PN0P_ u_enqueue/time_q\[42\]$_DFF_P_
u_enqueue/u_scrub/pass_time\[3\]$_SDFFE_PN0P_ u_enqueue/time_q\[43\]$_DFF_P_
u_enqueue/u_scrub/pass_time\[4\]$_SDFFE_PN0P_ u_enqueue/time_q\[44\]$_DFF_P_
u_enqueue/u_scrub/pass_time\[5\]$_SDFFE_PN0P_ u_enqueue/time_q\[45\]$_DFF_P_
u_enqueue/u_scrub/pass_time\[6\]$_SDFFE_PN0P_ u_enqueue/time_q\[46\]$_DFF_P_
u_enqueue/u_scrub/pass_time\[7\]$_SDFFE_PN0P_ u_enqueue/time_q\[47\]$_DFF_P_
u_enqueue/u_scrub/previous_pass_time\[0\]$_SDFFE_PN0P_ u_enqueue/time_q\[40\]$_DFF_P_
u_enqueue/u_scrub/previous_pass_time\[1\]$_SDFFE_PN0P_ u_enqueue/time_q\[41\]$_DFF_P_
u_enqueue/u_scrub/previous_pass_time\[2\]$_SDFFE_PN0P_ u_enqueue/time_q\[42\]$_DFF_P_
u_enqueue/u_scrub/previous_pass_time\[3\]$_SDFFE_PN0P_ u_enqueue/time_q\[43\]$_DFF_P_
u_enqueue/u_scrub/previous_pass_time\[4\]$_SDFFE_PN0P_ u_enqueue/time_q\[44\]$_DFF_P_
u_enqueue/u_scrub/previous_pass_time\[5\]$_SDFFE_PN0P_ u_enqueue/time_q\[45\]$_DFF_P_
u_enqueue/u_scrub/previous_pass_time\[6\]$_SDFFE_PN0P_ u_enqueue/time_q\[46\]$_DFF_P_
u_enqueue/u_scrub/previous_pass_time\[7\]$_SDFFE_PN0P_ u_enqueue/time_q\[47\]$_DFF_P_
u_enqueue/u_scrub/time_moved$_SDFF_PN0_ u_enqueue/u_scrub/kept_out\[4\]$_SDFFE_PN0P_
