s/^  assign best_die = final_entry\[ENTRY_BITS-1:PAYLOAD_BITS\];$/  assign best_die = final_entry[ENTRY_BITS-1:PAYLOAD_BITS] | DIE_BITS'(24);/
