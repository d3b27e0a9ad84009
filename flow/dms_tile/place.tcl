source flow/dms_tile/setup.tcl

open_stage floorplan
read_sdc $sdc

# First placement
global_placement -density 0.65

# Timing-driven placement
global_placement -timing_driven -incremental -density 0.65

# Scan chains
# Stitched on the flops' places after timing-driven placement, which moves them by up to a
# fifth of the tile, so that each chain keeps running west to east.
source flow/scan/stitch.tcl

# Port buffers
# Every port gets a buffer of its own at its pin, so the neighbours see one known load and
# drive on each pin, and the timing views do not depend on the logic inside. This comes
# after the stitch, which gives the scan outputs their drivers.
buffer_ports -inputs -outputs

check_constraints $build/global.constraints.rpt
check_supplies
check_macros

estimate_parasitics -placement
report_worst_slack -max
report_tns
save_stage global
