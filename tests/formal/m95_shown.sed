s/^\(    assign entry_write = \)transfer_take & (transfer_id == TRANSFER_BITS'(entry));$/\1((entry != 1) \& transfer_take) \& (transfer_id == TRANSFER_BITS'(entry));/
