# Group 07's spare flop put to use, clocked from a leaf of the tree and taking a real net
# at D, but with its scan input still tied, so that it is on no chain
/ spare_g07_sdfh_1 (/,/;$/{
  s/\.CLK(spare_g07_tie)/.CLK(clknet_leaf_0_clk)/
  s/\.D(spare_g07_tie)/.D(in_first)/
}
