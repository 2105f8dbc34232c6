/^  initial begin$/,/^  end$/d
s/^  logic fault;$/  wire fault = 1'b0;/
