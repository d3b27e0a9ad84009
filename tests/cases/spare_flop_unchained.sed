# Group 07's spare flop put to use, clocked from a leaf of the tree and taking in_first at
# D, with its scan input still on the tie net
s/ ( spare_g07_sdfh_1 CLK )//
s/ ( spare_g07_sdfh_1 D )//
s/^\(    - clknet_leaf_0_clk\) (/\1 ( spare_g07_sdfh_1 CLK ) (/
s/^\(    - in_first\) (/\1 ( spare_g07_sdfh_1 D ) (/
