# dms_tile at release 1.1: the released tile with the duplicate-pair compare added by ECO
include = "signoff/dms_tile.limits.toml"
design = "designs/dms_tile_eco.json"

[files]
synth = "build/dms_tile_eco/synth.v"
def = "build/dms_tile_eco/final.def"
gds = "build/dms_tile_eco/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dms_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dms_tile.shift.sdc"]

# Port budgets as at release 1.0
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# The ECO may add cells and wires, and nothing else of the released tile may change: its
# ports, pin shapes and order, outline, cell places and clock tree.
[frozen]
start = "build/dms_tile/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "release 1.1 is an ECO on the tile that was handed over at release 1.0"

# The compare takes six cells a lane: three AND5, an AND3, a NAND3 and an AND2.
[[goal]]
figure = "cells_added"
max = 12

# No cell of the released tile may move, so the top's view of the tile and its clock tree
# stay as handed over.
[[goal]]
figure = "cells_moved"
max = 0

# Each lane's distance bits 18 to 2 gain a load, the valid flag's old input moves to the new
# AND2, and the compare has six nets of its own: 24 a lane, 48 in all. The router may also
# move a few shapes of neighbouring nets to clear spacing at the new pins (one net in the
# ECO run), so four more are allowed.
[[goal]]
figure = "nets_rerouted"
max = 52
