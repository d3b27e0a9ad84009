# dms_tile_lp: the tile of the power recovery, laid out again at 1.0 GHz from the 1.1 sources
# with the clock gates of lp/rtl.patch
include = "signoff/dms_tile.limits.toml"
design = "designs/dms_tile_lp.json"

[files]
synth = "build/dms_tile_lp/synth.v"
def = "build/dms_tile_lp/final.def"
gds = "build/dms_tile_lp/final.gds"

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

# A drop-in for the 1.1 tile: its ports, pin shapes, pin order and outline are those of the
# 1.1 layout, so the 1.1 LEF serves. Cells, wires and the clock tree are new.
[frozen]
start = "build/dms_tile_eco/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the recovered tile keeps the 1.1 tile's outline, pins and pin order for the integrator"

# At least 10% below the 1.1 tile's 8.711 mW, on the same workload at TT
[[goal]]
figure = "power_mw"
max = 7.84
