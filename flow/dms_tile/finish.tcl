source flow/dms_tile/setup.tcl

open_stage eco {ss ff}
set ::clock_tree_built 1
read_sdc $sdc
set block [ord::get_db_block]

# Fill
# Plain fillers close every gap in the rows, around the taps of the floorplan, each in the
# threshold flavour of its neighbours. Decap cells stay out, because placed after routing
# they can break the spacing to the wires.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
global_connect
check_placement

# Final checks
check_constraints $build/final.constraints.rpt
check_supplies 1
check_macros

# The database is saved ahead of extraction, which drops the router's patches.
save_stage final

# Extracted timing
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef
foreach corner {ss ff} {
    report_checks -path_delay min_max -scenes $corner -format slack_only
    report_clock_latency -scenes $corner
    report_clock_skew -scenes $corner
}
report_tns
report_tns -min
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $build/final.paths.rpt
report_checks -path_delay min -scenes ff -group_path_count 5 -fields {slew capacitance fanout} > $build/final.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/final.limits.rpt

# Area and thresholds
report_design_area
set counts {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    regexp {_([LRS]+)$} [$master getName] -> flavor
    dict incr counts $flavor
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
dict for {flavor count} $counts {
    puts [format "cells %-3s %6d  %5.1f%%" $flavor $count [expr {100.0 * $count / $cells}]]
}
