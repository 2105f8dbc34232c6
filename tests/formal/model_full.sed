s/^module \(fakeregfile_128x64\|fakeram7_64x256\) (/module \1_full (/
