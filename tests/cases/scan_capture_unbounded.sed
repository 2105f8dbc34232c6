# Bad input for the scan capture check: every read bound is held off, so that the ten macros' read data reaches
# the scan flops unbounded in test mode, as in release 1.1's netlist
/^ *OR2x[0-9]*_ASAP7_75t_[A-Z]* \\u_[a-z0-9_]*\.u_read_bound\.gen_bit\[[0-9]*\]\.u_cell /,/;/ s/\.B([^)]*)/.B(1'b0)/
