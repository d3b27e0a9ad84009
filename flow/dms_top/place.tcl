source flow/dms_top/setup.tcl

open_top_stage floorplan
read_sdc $sdc

# First placement
global_placement -density 0.65

source flow/dms_top/stitch.tcl

# Port buffers
# Every port but the clock gets a buffer of its own at its pin, as in the tile, so that no
# port meets the strip's logic directly.
buffer_ports -inputs -outputs

# Timing-driven placement with the chains in
global_placement -timing_driven -incremental -density 0.65

check_constraints $build/global.constraints.rpt
check_supplies
check_macros

estimate_parasitics -placement
report_worst_slack -max
report_tns
save_stage global
