# dms_tile_fast: the tile at the 0.9 ns speed grade (1.11 GHz), with the function of release 1.1.
# Port budgets of the tile are derived in the specification and set in the project's own
# configuration; only the requirements' own figures stand here.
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

# Core clock of the grade; the uncertainties are those of the 1.0 GHz part.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.9
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# The grade keeps the released outline: 80.568 x 64.8 um.
[[goal]]
figure = "die_area_um2"
max = 5221
