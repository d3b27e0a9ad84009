# Timing of the paths through the spares that the trial change put to use, in one mode at one corner
source scripts/checks_lib.tcl

set mode [setting TRIAL_MODE]
set corner [setting TRIAL_CORNER]
set report [setting TRIAL_REPORT]

read_cell_lefs
read_cell_libraries $corner
read_def [input_file TRIAL_DEF]
set spef [input_file TRIAL_SPEF]
read_spef $spef
set ::clock_tree_built 1
read_sdc constraints/dms_tile.$mode.sdc

# In OpenSTA an integrated clock gate whose test enable is held at 1 passes no rising edge,
# so shift mode would leave every gated register untimed, the trial's flop among them. The
# test enables are released to 0 here, as in the hand-off timing.
if {$mode eq "shift"} {
    set_case_analysis 0 [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "lib_pin_name == SE"]
}
read_spef $spef
check_annotation

# Spares in use, told by their connections: an output that drives a load
set used {}
foreach cell [get_cells spare_g*] {
    if {[string match TIE* [get_property $cell ref_name]]} continue
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
            lappend used $cell
            break
        }
    }
}
if {![llength $used]} { fail "trial: no spare is in use" }

# Worst path of each kind through each used spare: through a gate's output, and into and out
# of a flop
proc worst_path {side args} {
    set ends [find_timing_paths -path_delay $side {*}$args]
    if {![llength $ends]} { return {} }
    set end [lindex $ends 0]
    set path [$end path]
    list [sta::time_sta_ui [$end slack]] [get_full_name [[$path start_path] pin]] [get_full_name [$path pin]]
}

set out [open $report w]
puts $out [format "%-6s %-5s %-6s %-28s %9s  %s" mode corner check through "slack" "from -> to"]
set worst {}
foreach side {max min} {
    set check [dict get {max setup min hold} $side]
    foreach cell $used {
        set name [get_full_name $cell]
        if {[llength [get_pins -quiet $name/CLK]]} {
            set cases [list "$name/SI" [list -to [get_pins $name/SI]] "$name/CLK" [list -from [get_pins $name/CLK]]]
        } else {
            set cases {}
            foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
                lappend cases [get_full_name $pin] [list -through $pin]
            }
        }
        foreach {label options} $cases {
            set found [worst_path $side {*}$options]
            if {![llength $found]} {
                puts $out [format "%-6s %-5s %-6s %-28s %9s" $mode $corner $check $label "untimed"]
                continue
            }
            lassign $found slack from to
            puts $out [format "%-6s %-5s %-6s %-28s %9.1f  %s -> %s" $mode $corner $check $label $slack $from $to]
            if {![dict exists $worst $check] || $slack < [dict get $worst $check]} {
                dict set worst $check $slack
            }
        }
    }
}
close $out

dict for {check slack} $worst {
    set text [format "trial: %s %s at %s, worst %s slack through the used spares %.1f ps" $mode $check $corner $check $slack]
    if {$slack < 0} { fail $text } else { pass $text }
}
pass [format "trial: %s at %s, tile worst setup %.1f ps, worst hold %.1f ps" $mode $corner \
    [sta::worst_slack -max] [sta::worst_slack -min]]
finish "trial timing, $mode at $corner"
