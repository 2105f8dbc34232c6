s/\[255:0\]/[0:0]/g
s/\[63:0\]/[0:0]/g
s/{256{/{1{/g
s/{64{/{1{/g
s/WIDTH(256)/WIDTH(1)/
s/WIDTH(64)/WIDTH(1)/
s/256'd1/1'd1/
s/64'd1/1'd1/
/^  initial begin$/,/^  end$/d
s/^  logic fault;$/  wire fault = 1'b0;/
