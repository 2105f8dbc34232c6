# Clock tree build, sourced by flow/cts.tcl
# The tree builder spends skew on timing unless -max_skew bounds it, and -max_slew keeps the leaves within the
# clock pin slew that sign-off allows.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_slew $clock_max_slew \
    -max_skew $clock_max_skew
