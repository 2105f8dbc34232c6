s/^  assign die_in_range = {1'b0, mapped.request.die} < (DIE_BITS + 1)'(NUM_DIES);$/  assign die_in_range = 1'b1;/
