# Sign-off's mutant 1 of the grade: bit 3 of the sweep write's queue reads 0 where the copy folds its overdue flag
563s/sweep_write_queue == queue/{sweep_write_queue[QUEUE_BITS-1:4], 1'b0, sweep_write_queue[2:0]} == queue/
