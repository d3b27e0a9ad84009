# dms_tile_spare: the tile of the spare-cell base, the recovered tile of release 1.3 laid out
# again with 24 groups of spare cells, from the same sources
include = "signoff/dms_tile.limits.toml"

# The sources are the recovered part's, unchanged.
design = "designs/dms_tile_lp.json"

# The layout read: final, or an earlier stage for a run with --only or --early
[vars]
stage = "final"

[files]
synth = "build/dms_tile_spare/synth.v"
def = "build/dms_tile_spare/$stage.def"
gds = "build/dms_tile_spare/final.gds"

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

# A drop-in for the 1.3 tile: its ports, pin shapes, pin order and outline are those of the
# recovered layout, so the 1.3 LEF serves. Cells, wires and the clock tree are new.
[frozen]
start = "build/dms_tile_lp/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the spare-cell tile keeps the recovered tile's outline, pins and pin order for the integrator"

# At most 2% over the recovered tile's 4.804 mW, on the same workload at TT
[[goal]]
figure = "power_mw"
max = 4.90
