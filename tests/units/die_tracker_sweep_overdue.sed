# A sweep write's overdue flag is not folded into the scanner's copy
s/^      overdue = sweep_value;$/      overdue = held;/
