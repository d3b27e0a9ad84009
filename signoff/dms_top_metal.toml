# dms_top_metal: the control top of release 1.6 over twelve tiles of release 1.5, the top of
# the spare-cell base with the sticky framing flag and the AXI handshakes that read their
# VALIDs, made from its spare cells in metal alone
include = "signoff/dms_top.limits.toml"

# The base's sources with the change's patches
design = "designs/dms_top_metal.json"

# The layout read: final, or an earlier stage for a run with --only or --early
[vars]
stage = "final"

[files]
synth = "build/dms_top_metal/synth.v"
def = "build/dms_top_metal/$stage.def"
gds = "build/dms_top_metal/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dms_top_metal.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dms_top.shift.sdc"]

# The changed tile, by the views written from its layout, and its own sign-off
[[macro]]
name = "dms_tile"
lef = "build/dms_tile_metal_views/dms_tile.lef"
gds = "build/dms_tile_metal/final.gds"
lib = { slow = "build/dms_tile_metal_views/dms_tile.ss.lib", typical = "build/dms_tile_metal_views/dms_tile.tt.lib", fast = "build/dms_tile_metal_views/dms_tile.ff.lib" }
report = "build/signoff/dms_tile_metal/report.json"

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

# Metal alone: every cell and tile of the released spare-cell top, fill and taps included,
# stays where it is, and its ports, pin shapes, pin order and outline are kept.
[frozen]
start = "build/dms_top_spare/final.def"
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

# At most 1% over the base's 59.810 mW: twelve tiles at their own sign-off figure and the
# top's own logic, on the same workload at TT
[[goal]]
figure = "power_mw"
max = 60.41
