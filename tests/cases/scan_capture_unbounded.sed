# Bad input for the scan capture check: the read bound of buffer 0 is held off, so its macro's read data reaches
# the scan flops unbounded in test mode
/^ *OR2x[0-9]*_ASAP7_75t_[A-Z]* \\u_buffer0\.u_read_bound\.gen_bit\[[0-9]*\]\.u_cell /,/;/ s/\.B([^)]*)/.B(1'b0)/
