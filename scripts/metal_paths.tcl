# Setup and hold of the paths through the spares in use, on a hand-off set, in one mode at one
# corner: through each used gate's output, and into and out of each used flop
source scripts/checks_lib.tcl

set level [setting PATHS_LEVEL]
set mode [setting PATHS_MODE]
set corner [setting PATHS_CORNER]
set folder [setting PATHS_DIR]
set table [setting PATHS_TABLE]

read_cell_libraries $corner
if {$level eq "dms_top"} {
    read_liberty [file join [file dirname $folder] dms_tile dms_tile.$corner.lib]
}
read_verilog $folder/$level.v
link_design $level
read_spef $folder/$level.spef
read_sdc $folder/$level.$mode.$corner.sdc
if {$mode eq "shift"} {
    set_case_analysis 0 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "lib_pin_name == SE"]
}
read_spef $folder/$level.spef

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
if {![llength $used]} { fail "paths: no spare is in use in $level" }

proc worst_path {side args} {
    set ends [find_timing_paths -path_delay $side -group_path_count 20 {*}$args]
    set best {}
    foreach end $ends {
        set slack [sta::time_sta_ui [$end slack]]
        if {![llength $best] || $slack < [lindex $best 0]} {
            set path [$end path]
            set best [list $slack [get_full_name [[$path start_path] pin]] [get_full_name [$path pin]]]
        }
    }
    return $best
}

set out [open $table w]
set worst {}
set untimed {}
foreach side {max min} {
    set check [dict get {max setup min hold} $side]
    if {($check eq "setup") != ($corner eq "ss")} continue
    foreach cell $used {
        set name [get_full_name $cell]
        if {[llength [get_pins -quiet $name/CLK]]} {
            set cases [list "$name/D" [list -to [get_pins $name/D]] "$name/SI" [list -to [get_pins $name/SI]] "$name/QN" [list -from [get_pins $name/CLK]]]
        } else {
            set cases {}
            foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
                lappend cases [get_full_name $pin] [list -through $pin]
            }
        }
        foreach {label options} $cases {
            set found [worst_path $side {*}$options]
            if {![llength $found]} {
                puts $out [format "%-8s %-6s %-3s %-6s %-26s %9s" $level $mode $corner $check $label "untimed"]
                lappend untimed $label
                continue
            }
            lassign $found slack from to
            puts $out [format "%-8s %-6s %-3s %-6s %-26s %9.1f  %s -> %s" $level $mode $corner $check $label $slack $from $to]
            if {![dict exists $worst $check] || $slack < [dict get $worst $check]} {
                dict set worst $check $slack
            }
        }
    }
}
close $out
if {[llength $untimed]} { fail "paths: $level $mode $corner leaves [llength $untimed] spare pins untimed, first [lindex $untimed 0]" }
dict for {check slack} $worst {
    if {$slack < 0} {
        fail [format "paths: %s %s %s %s through the spares in use %.1f ps" $level $mode $corner $check $slack]
    } else {
        pass [format "paths: %s %s %s %s through the spares in use %.1f ps" $level $mode $corner $check $slack]
    }
}
