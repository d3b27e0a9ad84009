# dms_tile: the hardened pair tile, run whole before the top
include = "signoff/dms_tile.limits.toml"
design = "designs/dms_tile.json"

[files]
synth = "build/dms_tile/synth.v"
def = "build/dms_tile/final.def"
gds = "build/dms_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dms_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dms_tile.shift.sdc"]

# Port budgets of the tile: each chain hop is one cycle from a tile's output register to the
# next tile's input register, split evenly, so 0.6 of the period outside on each side.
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
