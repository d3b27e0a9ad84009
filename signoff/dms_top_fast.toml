# dms_top_fast: the control top of the 0.9 ns speed grade over twelve tiles of the grade,
# laid out again from the 1.1 sources
include = "signoff/dms_top_fast.limits.toml"
design = "designs/dms_top_fast.json"

[files]
synth = "build/dms_top_fast/synth.v"
def = "build/dms_top_fast/final.def"
gds = "build/dms_top_fast/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dms_top_fast.func.sdc"]

# Shift runs at 10 ns as in the released top.
[[mode]]
name = "shift"
sdc = ["constraints/dms_top.shift.sdc"]

# The grade's tile, by the views written from its layout, and its own sign-off
[[macro]]
name = "dms_tile"
lef = "build/dms_tile_fast_views/dms_tile.lef"
gds = "build/dms_tile_fast/final.gds"
lib = { slow = "build/dms_tile_fast_views/dms_tile.ss.lib", typical = "build/dms_tile_fast_views/dms_tile.tt.lib", fast = "build/dms_tile_fast_views/dms_tile.ff.lib" }
report = "build/signoff/dms_tile_fast/report.json"

# Ports the limits leave open, at the absolute times of the 1.0 GHz part
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "axi_phase"
modes = ["func"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.0]

# s_axi_aresetn may be released while aclk is stopped, so it is taken into clk by a
# two-flop synchronizer.
[[crossing]]
scheme = "synchroniser"
from = ["s_axi_aresetn"]
reason = "the AXI reset can change while aclk is stopped, when no aclk edge times it"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops of the control strip are swapped in after the floorplan and stitched after global placement"

# The slave answers OKAY (00) or SLVERR (10), so bit 0 of each response is always 0.
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave's only responses are OKAY and SLVERR, whose bit 0 is 0"

# Registers are words with no field above bit 23, so address bits 1:0, data bits 31:24 and
# their byte enable are not read.
[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_wstrb[3]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "the interface ignores address bits 1:0, and no register has a field in bits 31:24"

# The grade is a drop-in for the released top: its ports, pin shapes, pin order and outline
# are those of the 1.1 top, whose layout is that of 1.0. Cells, wires and the trees are new.
[frozen]
start = "build/dms_top_eco/released.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the speed grade keeps the released top's outline, pins and pin order for the integrator"
