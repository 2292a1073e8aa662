bank_pair_fault               bank_pair sees the lost two-place reuse only through the scrub's forced holds, which the mended scrub no longer takes with V near the start of its previous pass (scrub_pair catches the fault)
bank_pair_second_block_fault  the same as for bank_pair_fault, and scrub_pair and weight_write catch the fault
