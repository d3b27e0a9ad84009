# dms_tile_metal: the tile of release 1.5, the spare-cell tile of release 1.4 with the duplicate
# rule's charge test made from its spare cells, in metal alone
include = "signoff/dms_tile.limits.toml"

# The base's sources with the change's patches
design = "designs/dms_tile_metal.json"

# The layout read: final, or an earlier stage for a run with --only or --early
[vars]
stage = "final"

[files]
synth = "build/dms_tile_metal/synth.v"
def = "build/dms_tile_metal/$stage.def"
gds = "build/dms_tile_metal/final.gds"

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

# Metal alone: every cell of the released spare-cell tile, fill and taps included, stays where
# it is, and its ports, pin shapes, pin order and outline are kept, so the 1.4 LEF serves.
[frozen]
start = "build/dms_tile_spare/final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers"]
reason = "a change in metal alone keeps every mask below the first metal of the released base"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# At most 1% over the base's 4.698 mW, rounded down so that twelve tiles and the top's own
# logic stay within the block's goal, on the same workload at TT
[[goal]]
figure = "power_mw"
max = 4.74
