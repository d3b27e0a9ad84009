# dms_tile: the hardened pair tile, instanced twelve times under dms_top.
# Port budgets of the tile are derived in the specification and set in the
# project's own configuration; only the requirements' own figures stand here.
kind = "block"
kit = "asap7"

# Planned size 27,000 cells; this is a ceiling of twice that.
cells = 54000

[limits]
# 3% per rail shared between the levels: 1.2% inside the tile, 1.8% at the top.
ir_drop_pct = 1.2

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Outline at RTL freeze: 58% utilization at 1.25:1 gives a core of 78.408 x 62.64 um and,
# with its margin, a die of 80.568 x 64.8 um.
[[goal]]
figure = "die_area_um2"
max = 5221
