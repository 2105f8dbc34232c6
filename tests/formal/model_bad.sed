s/^module \(fakeregfile_128x64\|fakeram7_64x256\) (/module \1_full (/
s/^\(        rdata_out <= \)~\(memory\[raddr_in\];\)$/\1\2/
s/^\(        rd_out <= \)~\(wd_in;\)$/\1\2/
