# dms_tile_fast: the tile of the 0.9 ns speed grade, laid out again from the 1.1 sources
include = "signoff/dms_tile_fast.limits.toml"
design = "designs/dms_tile_fast.json"

[files]
synth = "build/dms_tile_fast/synth.v"
def = "build/dms_tile_fast/final.def"
gds = "build/dms_tile_fast/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dms_tile_fast.func.sdc"]

# Shift runs at 10 ns as in the released tile.
[[mode]]
name = "shift"
sdc = ["constraints/dms_tile.shift.sdc"]

# Port budgets of the tile: each chain hop is one cycle from a tile's output register to the
# next tile's input register, split as at 1.0 GHz, so 0.6 of the 0.9 ns period outside on
# each side (specification, Speed grade 0.9 ns).
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.54]
output_ns = [0.0, 0.54]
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

# The grade is a drop-in for the 1.1 tile: its ports, pin shapes, pin order and outline are
# those of the 1.1 layout, so the 1.1 LEF serves. Cells, wires and the clock tree are new.
[frozen]
start = "build/dms_tile_eco/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the speed grade keeps the 1.1 tile's outline, pins and pin order for the integrator"
