# The tile's functional constraints with a 10 ps limit on the clock paths, which no tree meets
source constraints/dms_tile.func.sdc
set_max_transition -clock_path 10 [get_clocks clk]
