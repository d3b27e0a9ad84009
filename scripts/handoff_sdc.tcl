# Hand-off SDC of one level and mode, written from the final layout with every figure resolved
source scripts/checks_lib.tcl

set level [setting HANDOFF_LEVEL]
set mode [setting HANDOFF_MODE]
set corner [setting HANDOFF_CORNER]
set output [setting HANDOFF_SDC]

# Timing session as the integrator's
# One corner's cells and the flow's own extraction. The port budgets count from a register
# whose clock arrives at the corner's mean, which the project's SDC finds with a procedure
# of the sign-off install, so each corner gets a file of its own that names that
# register's pin instead.
read_cell_libraries $corner
if {$level eq "dms_top"} {
    read_liberty [input_file HANDOFF_TILE_LIB]
}
read_verilog [input_file HANDOFF_NETLIST]
link_design $level
read_spef [input_file HANDOFF_SPEF]
set ::clock_tree_built 1
# A speed grade or a release with constraints of its own (HANDOFF_GRADE, as _fast or _metal)
# reads its own file of a mode where it has one.
set constraints constraints/$level.$mode.sdc
set grade [expr {[info exists ::env(HANDOFF_GRADE)] ? $::env(HANDOFF_GRADE) : ""}]
if {$grade ne "" && [file exists constraints/$level$grade.$mode.sdc]} {
    set constraints constraints/$level$grade.$mode.sdc
}
read_sdc $constraints
read_spef [input_file HANDOFF_SPEF]

write_sdc -no_timestamp -digits 6 $output.body

# Header
# The exceptions keep the reasons that the project's constraints give them, taken from the
# comment line above each in the released files and in the grade's own. A speed grade's
# files repeat the released exceptions with the same comments.
set reasons {}
set patterns [list constraints/$level.*.sdc]
if {$grade ne ""} { lappend patterns constraints/$level$grade.*.sdc }
foreach file [lsort [glob {*}$patterns]] {
    set previous ""
    foreach line [split [read [set channel [open $file]]] \n] {
        if {[regexp {^\s*set_(false_path|max_delay|min_delay|multicycle_path)\M} $line] && [string match "#*" $previous]} {
            lappend reasons $previous
        }
        set previous [string trim $line]
    }
    close $channel
}
set body [read [set channel [open $output.body]]]
close $channel
file delete $output.body

# Reference pins resolved
# A port delay against a reference pin becomes a plain delay that includes the pin's clock
# arrival at this corner, the late arrival for -max and the early one for -min, counted
# from the clock's source, whose latency a port sees already. Timers differ in which
# arrival they take at an output, and the plain figure reads the same in all of them.
proc object_arrival {clock object side} {
    with_output_to_variable text { report_arrival $object }
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text match early late]} {
        error "sdc: no rising arrival of $clock at [get_full_name $object]: $text"
    }
    expr {$side eq "max" ? $late : $early}
}
proc pin_arrival {clock pin side} {
    set source [lindex [get_property [lindex [get_clocks $clock] 0] sources] 0]
    expr {[object_arrival $clock [get_pins $pin] $side] - [object_arrival $clock $source $side]}
}
set resolved {}
set pins {}
foreach line [split $body \n] {
    if {[regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] (.*)-reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} $line \
            match direction value clock before pin after]} {
        if {[regexp -- {-(rise|fall)\M} "$before $after"]} {
            error "sdc: a port delay by edge, which the resolution does not cover: $line"
        }
        if {[regexp -- {-max\M} "$before $after"]} {
            set side max
        } elseif {[regexp -- {-min\M} "$before $after"]} {
            set side min
        } else {
            error "sdc: a port delay with neither -max nor -min: $line"
        }
        set arrival [pin_arrival $clock $pin $side]
        set value [expr {$direction eq "input" ? $value + $arrival : $value - $arrival}]
        dict set pins $pin 1
        set line [format "set_%s_delay %.6f -clock \[get_clocks {%s}\] %s%s" $direction $value $clock $before $after]
    }
    lappend resolved $line
}
set body [join $resolved \n]
set channel [open $output w]
puts $channel "# $level, $mode mode at [string toupper $corner]: the constraints of $constraints as read on the final layout"
puts $channel "# Times in ps, capacitance in fF. Port delays are on the ideal clock edge and include the clock arrival"
puts $channel "# at the register nearest the mean arrival at this corner: [join [dict keys $pins] {, }]."
foreach reason [lsort -unique $reasons] {
    puts $channel $reason
}
puts -nonewline $channel $body
close $channel

# The written file must stand alone
set text [read [set channel [open $output]]]
close $channel
if {[regexp -line {^\s*source\s} $text]} {
    fail "sdc: $output sources another file"
}
regsub -all -line {^#.*$} $text {} commands
regsub -all {\{[^{}]*\}} $commands {} unbraced
if {[regexp {\$[A-Za-z_:]} $unbraced]} {
    fail "sdc: $output holds an unresolved variable"
}
if {[regexp -line {^\s*(at_mean_arrival|mean_clock_arrival|proc)\M} $unbraced]} {
    fail "sdc: $output calls a procedure of the project's constraints"
}
set delays [regexp -all -line {^set_input_delay|^set_output_delay} $text]
set references [regexp -all -line {^set_(input|output)_delay .*-reference_pin} $text]
if {$delays == 0} {
    fail "sdc: $output has no port delays"
} elseif {$references} {
    fail "sdc: $output keeps $references port delays against a reference pin"
} else {
    pass "sdc: $output has $delays port delays, resolved against [dict size $pins] reference pins"
}
finish "hand-off sdc, $level $mode at $corner"
