# Bad input for the four-state reset check: the core reset synchronizer's asynchronous reset tied off, so rst_n
# never reaches the core
/^ *DFFASRHQNx1_ASAP7_75t_[A-Z]* \\u_core_reset_sync\./,/;/ s/\.RESETN([^)]*)/.RESETN(1'b1)/
