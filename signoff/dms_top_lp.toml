# dms_top_lp: the control top of the power recovery over twelve recovered tiles, laid out
# again at 1.0 GHz from the 1.1 sources
include = "signoff/dms_top.limits.toml"
design = "designs/dms_top_lp.json"

[files]
synth = "build/dms_top_lp/synth.v"
def = "build/dms_top_lp/final.def"
gds = "build/dms_top_lp/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dms_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dms_top.shift.sdc"]

# The recovered tile, by the views written from its layout, and its own sign-off
[[macro]]
name = "dms_tile"
lef = "build/dms_tile_lp_views/dms_tile.lef"
gds = "build/dms_tile_lp/final.gds"
lib = { slow = "build/dms_tile_lp_views/dms_tile.ss.lib", typical = "build/dms_tile_lp_views/dms_tile.tt.lib", fast = "build/dms_tile_lp_views/dms_tile.ff.lib" }
report = "build/signoff/dms_tile_lp/report.json"

# Ports the limits leave open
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

# A drop-in for the 1.1 block: outline, pins and pin order of the released top
[frozen]
start = "build/dms_top_eco/released.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the recovered block keeps the released top's outline, pins and pin order for the integrator"

# At least 10% below the 1.1 block's 107.97 mW: twelve tiles at their own sign-off figure and
# the top's own logic, on the same workload at TT
[[goal]]
figure = "power_mw"
max = 97.17
