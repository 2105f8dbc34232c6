# Sign-off's mutant 1 of the grade: bit 3 of the sweep write's queue reads 0 where the copy folds its overdue flag
/function automatic logic written_overdue/,/endfunction/s/sweep_target == queue/{sweep_target[QUEUE_BITS-1:4], 1'b0, sweep_target[2:0]} == queue/
