# The rst_n port's buffer driven high, so the tile never sees its reset
s/(\.A(rst_n)/(.A(1'b1)/
