# new register, then the register of release 1.0 whose value it holds in every state where the patch changes nothing
u_enqueue/chain2_blocked$_SDFFE_PN0P_ u_enqueue/chain_blocked$_SDFFE_PN0P_
