s/(scan_die == DIE_BITS'(NUM_DIES - 1))/(scan_die == DIE_BITS'(31))/
