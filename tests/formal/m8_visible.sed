s/^module mbist_controller (/module mbist_controller_mutant (/
s/^\(      check_macros <= (command_valid & ~command_write) ? command_macros : \)10'd0;$/\110'b01_0000_0000;/
