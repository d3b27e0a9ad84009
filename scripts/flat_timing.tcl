# Flat timing of the block: the top and its twelve tiles in one netlist, at one mode and corner
source scripts/checks_lib.tcl

set mode [setting CHECK_MODE]
set corner [setting CHECK_CORNER]
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : ""}]
set report [setting CHECK_REPORT]

read_cell_libraries $corner
read_level top
read_mode top $mode $sdc
check_annotation

# Slack
# The strip's paths, the tiles' and those between them are timed under one clock, through
# the top's trunk and each tile's own tree, which neither level's run sees whole.
set out [open $report w]
foreach {check side} {setup max hold min} {
    set worst [sta::worst_slack -$side]
    set total [sta::total_negative_slack -$side]
    set failing [sta::endpoint_violation_count $side]
    set line [format "%s %s %s: worst %.1f ps, total %.1f ps, %d failing endpoints" $mode $corner $check $worst $total $failing]
    if {$worst < 0} {
        fail "flat $line"
    } else {
        pass "flat $line"
    }
    with_output_to_variable paths { report_checks -path_delay $side -group_path_count 5 -format end }
    puts $out $paths
    with_output_to_variable path { report_checks -path_delay $side -fields {slew capacitance fanout} }
    puts $out $path
}
close $out

finish "flat timing, $mode at $corner"
