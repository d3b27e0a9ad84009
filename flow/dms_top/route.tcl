source flow/dms_top/setup.tcl

open_top_stage clock {ss ff}
set ::clock_tree_built 1
read_sdc $sdc
set block [ord::get_db_block]

# Global route
# The trunk and the upper levels of the strip's tree take M6 and M7, every other net M2 to
# M7; the tiles' outlines are closed to the top from M1 to M5.
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -congestion_report_file $build/routed.congestion.rpt -verbose
estimate_parasitics -global_routing
foreach corner {ss ff} {
    report_checks -path_delay min_max -scenes $corner -format slack_only
}

# Repair on the global routes
# Hold keeps the clock stage's margin of 5 ps.
set hold_margin 5
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
detailed_placement
check_placement
global_route -end_incremental
estimate_parasitics -global_routing
foreach corner {ss ff} {
    report_checks -path_delay min_max -scenes $corner -format slack_only
}
report_clock_trunk {ss ff} $build/routed.global_taps.rpt

# Detailed route
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -output_drc $build/routed.drc.rpt

check_constraints $build/routed.constraints.rpt
check_supplies 1
check_macros

# The database is saved ahead of extraction, which drops the router's patches.
save_stage routed

# Extracted timing
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build/routed.spef
read_spef $build/routed.spef
foreach corner {ss ff} {
    report_checks -path_delay min_max -scenes $corner -format slack_only
}
report_tns
report_tns -min
report_clock_trunk {ss ff} $build/routed.taps.rpt
report_wire_length -net [lmap inst [$block getInsts] { if {[string match clock_* [$inst getName]]} { [[$inst findITerm Y] getNet] getName } else continue }] \
    -detailed_route -file $build/routed.trunk_wires.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $build/routed.paths.rpt
report_checks -path_delay min -scenes ff -group_path_count 5 -fields {slew capacitance fanout} > $build/routed.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/routed.limits.rpt
