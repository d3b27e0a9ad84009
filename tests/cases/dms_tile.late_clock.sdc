# The tile's functional constraints with 250 ps of source latency, which takes the insertion past 350 ps
source constraints/dms_tile.func.sdc
set_clock_latency -source 250 [get_clocks clk]
