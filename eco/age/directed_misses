bank_pair_fault               bank_pair sees the lost two-place reuse only through a scrub's forced holds, and release 1.4 has no scrub (age_pair catches the fault)
bank_pair_second_block_fault  the same as for bank_pair_fault, and age_pair and weight_write catch the fault
