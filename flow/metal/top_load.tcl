# Release 1.5, the top: the load that the framing flag adds to the status counters
# The counters had less setup slack at SS in 1.4 than a spare gate's reach, so the load that
# the flag adds to the framing increment is timed on the released layout and parasitics
# before the change is made: the OAI21's input and a wire as long as the group's distance
# from the counter, at the kit's 0.2 fF a micron. The change stops here if that leaves the
# counters short.
source flow/dms_top/setup.tcl
source flow/metal/lib.tcl

set_thread_count 4
open_top_stage start {ss}
check_base top flow/spare/dms_top.base.txt
set ::clock_tree_built 1
read_sdc $sdc
read_spef build/dms_top_spare/final.spef
set block [ord::get_db_block]

set increment [$block findNet _02275_]
set driver [net_driver $increment]
if {[string map {\\ {}} [[$driver getInst] getName]] ne {u_status.increments_sampled[10]$_SDFF_PP0_}} {
    error "metal: _02275_ is not the framing increment"
}
set status_pin [get_pins [[$driver getInst] getName]/QN]

proc status_slack {} {
    set worst ""
    foreach end [find_timing_paths -path_delay max -through $::status_pin -group_path_count 20] {
        set slack [sta::time_sta_ui [$end slack]]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}
set before [status_slack]
report_checks -path_delay max -through $status_pin > $build/load.before.rpt
set added_load [expr {[get_property [lindex [get_lib_pins */OAI21xp5_ASAP7_75t_L/B] 0] capacitance] + 0.2 * 8.0}]
set_load $added_load [get_nets _02275_]
set with_load [status_slack]
report_checks -path_delay max -through $status_pin > $build/load.after.rpt
puts [format "metal: status counters' worst setup at SS through the framing increment: %.1f ps, %.1f ps with %.2f fF more" \
    $before $with_load $added_load]
if {$with_load < 10.0} { error "metal: the flag's load would leave the status counters $with_load ps at SS" }
save_stage load
