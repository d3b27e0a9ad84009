# Slew at every pin of one level's clock tree, at one mode and corner
source scripts/checks_lib.tcl

set level [setting CHECK_LEVEL]
set mode [setting CHECK_MODE]
set corner [setting CHECK_CORNER]
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : ""}]

read_cell_libraries $corner
read_level $level

# The limit as the constraints set it
# set_max_transition is wrapped while the SDC is read, so that every -clock_path limit is
# taken with the value that the SDC computed for it.
set clock_limits {}
rename set_max_transition check_set_max_transition
proc set_max_transition {args} {
    if {"-clock_path" in $args} {
        lappend ::clock_limits [lindex [lsearch -all -inline -not -glob $args -*] 0]
    }
    uplevel 1 [list check_set_max_transition {*}$args]
}
read_mode $level $mode $sdc
rename set_max_transition {}
rename check_set_max_transition set_max_transition

check_annotation

# Every pin of the tree
# The slew is read at every pin whether a limit is set or not, and with several limits each
# pin is held to the tightest, whichever clock it names.
set limit [expr {[llength $clock_limits] ? [tcl::mathfunc::min {*}$clock_limits] : ""}]
set worst 0
set worst_pin ""
set over {}
set count 0
foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin is_hierarchical] || ![sta::is_clock $pin]} continue
    incr count
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
    }
    if {$limit ne "" && $slew > $limit} {
        lappend over [get_full_name $pin]
    }
}
if {!$count} {
    fail "clock slew: no clock tree pin found"
}
set line [format "%d clock tree pins, worst %.1f ps at %s" $count $worst $worst_pin]
if {$limit eq ""} {
    pass "clock slew: $line; the $mode constraints set no set_max_transition -clock_path, so no limit applies"
} elseif {[llength $over]} {
    fail [format "clock slew: %d over the limit of %.1f ps, %s" [llength $over] $limit $line]
} else {
    pass [format "clock slew: %s, within the limit of %.1f ps" $line $limit]
}

finish "clock slew of dms_$level, $mode at $corner"
