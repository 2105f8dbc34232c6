s/^  assign restore_valid = config_valid_ring;$/  assign restore_valid = 1'b0;/
