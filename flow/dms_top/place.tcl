source flow/dms_top/setup.tcl

open_top_stage floorplan
read_sdc $sdc

# First placement
global_placement -density 0.65

source flow/dms_top/stitch.tcl

# Timing-driven placement with the chains in
global_placement -timing_driven -incremental -density 0.65

check_constraints $build/global.constraints.rpt
check_supplies
check_macros

estimate_parasitics -placement
report_worst_slack -max
report_tns
save_stage global
