# Bad input for the scan capture check: the data input of the first flop of chain 7 is left open, so the flop
# captures an unknown that no source of the design explains
/^ *SDFHx1_ASAP7_75t_[A-Z]* \\u_ingress\.input_line\[34\]\$_DFF_P_ /,/;/ s/\.D([^)]*)/.D()/
