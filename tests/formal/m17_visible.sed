s/^module regfile_128x64_wrapper (/module regfile_128x64_wrapper_mutant (/
s/^\(  assign macro_read_enable = bist_select ? (bist_enable & \)~\(bist_write) : read_enable;\)$/\1\2/
