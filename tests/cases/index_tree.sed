s/assign first_entry\[index\] = {INDEX_BITS'(index), first_local\[index\]};/assign first_entry[index] = {INDEX_BITS'(index + 2), first_local[index]};/
