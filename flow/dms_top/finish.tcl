source flow/dms_top/setup.tcl

open_top_stage eco {ss ff}
set ::clock_tree_built 1
read_sdc $sdc
set block [ord::get_db_block]

# Fill
# Plain fillers close the gaps in the strip's rows and the channels' rows, each in the
# threshold flavour of its neighbours, SLVT beside the trunk. Decap cells stay out, because
# placed after routing they can break the spacing to the wires.
filler_placement [concat {*}[lmap flavor {L R SL} { list FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor }]]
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
}
report_tns
report_tns -min
report_clock_trunk {ss ff} $build/final.taps.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $build/final.paths.rpt
report_checks -path_delay min -scenes ff -group_path_count 5 -fields {slew capacitance fanout} > $build/final.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/final.limits.rpt

# Own cells by threshold
# The top's own cells, without the tiles, fill and taps. SLVT is at most a quarter of them.
set counts {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match CORE* [$master getType]] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    regexp {_([LRS]+)$} [$master getName] -> flavor
    dict incr counts $flavor
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
dict for {flavor count} $counts {
    puts [format "cells %-3s %6d  %5.1f%%" $flavor $count [expr {100.0 * $count / $cells}]]
}
puts "cells own $cells"
if {[dict exists $counts SL] && [dict get $counts SL] > 0.25 * $cells} {
    error "cells: SLVT is [dict get $counts SL] of $cells own cells, over a quarter"
}
