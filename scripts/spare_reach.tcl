# Register groups of a level whose worst setup slack at SS is below the reach of a spare gate
source scripts/checks_lib.tcl

# Nets without parasitics, as in the checks' library, but with ports told by their class,
# since OpenSTA's ports carry no is_port property. The top has unused AXI inputs, which
# load nothing.
proc check_annotation {} {
    with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    set missing {}
    foreach line [split $text \n] {
        set name [string trim $line]
        if {$name eq "" || [regexp {^Found \d+ (partially )?unannotated drivers\.$} $name]} continue
        set pin [get_pins -quiet $name]
        if {$pin ne ""} {
            if {[string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} continue
            set net [get_nets -quiet -of_objects $pin]
        } elseif {[get_ports -quiet $name] ne ""} {
            set net [get_nets -quiet $name]
        } else {
            error "annotation: cannot read the line '$line'"
        }
        if {$net eq "" || $net eq "NULL"} continue
        if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
            lappend missing $name
        }
    }
    if {[llength $missing]} {
        fail "parasitics: [llength $missing] loaded nets have none, first at [lindex $missing 0]"
    } else {
        pass "parasitics: every loaded net but the tie cells' is annotated"
    }
}

# Reaches
# A NAND2xp5 of a spare group, 14 um from the net that it joins, costs a path about 38 ps
# in the gate at SS (2.4 fF of wire and one input pin), 7 to 20 ps on a driver of INVx1
# strength or more for the branch to it, and about 1 ps in the wires, and an INVx2 about
# the same. A signal with less setup slack than this cannot take such a spare. NOR2xp33
# and XOR2xp5 are slower and need some 20 ps more. The top uses the same reaches for its
# control strip, where a cell is at most 16 um from a group.
set reaches {
    "NAND2, INV" 60
    "NOR2, XOR2" 80
}
set level [expr {[info exists ::env(REACH_LEVEL)] && $::env(REACH_LEVEL) ne "" ? $::env(REACH_LEVEL) : "dms_tile"}]
if {$level ni {dms_tile dms_top}} {
    error "REACH_LEVEL is $level, not dms_tile or dms_top"
}
set table [setting REACH_TABLE]

# The top is read with each tile as its Liberty view at SS.
read_cell_libraries ss
if {$level eq "dms_top"} {
    read_liberty [input_file REACH_TILE_LIB]
}
read_verilog [input_file REACH_NETLIST]
link_design $level
set spef [input_file REACH_SPEF]
read_spef $spef
set ::clock_tree_built 1
read_sdc [input_file REACH_SDC]
read_spef $spef
check_annotation
set level_worst [sta::worst_slack -max]

# Register groups of the tile
# The groups are those by which the placement stage reports its slack, read from its script.
if {$level eq "dms_tile"} {
    set channel [open flow/dms_tile/place_detail.tcl]
    set command ""
    foreach line [split [read $channel] \n] {
        if {$command eq "" && ![regexp {^set stages \{} $line]} continue
        append command $line \n
        if {[info complete $command]} break
    }
    close $channel
    if {$command eq ""} { error "reach: no list of stages in flow/dms_tile/place_detail.tcl" }
    eval $command
    set groups {}
    dict for {name patterns} $stages {
        set ends {}
        foreach pattern $patterns {
            lappend ends {*}[get_pins -quiet $pattern] {*}[get_ports -quiet $pattern]
        }
        dict set groups $name $ends
    }
}

# Register groups of the top
# The top's own clocked flops, by the module that holds them (the first part of the flat
# name), and its output ports. The tiles' Liberty views count as registers in OpenSTA and
# are left out, as are the unused spare flops, whose clock pin is tied.
if {$level eq "dms_top"} {
    set by_module {}
    foreach cell [all_registers -cells -edge_triggered -clock [all_clocks]] {
        if {[get_property $cell ref_name] eq "dms_tile"} continue
        set name [get_full_name $cell]
        set module [lindex [split $name ./] 0]
        dict lappend by_module $module {*}[get_pins -of_objects $cell -filter "lib_pin_name == D"]
    }
    set groups {}
    foreach module [lsort -dictionary [dict keys $by_module]] {
        dict set groups $module [dict get $by_module $module]
    }
    dict set groups "output ports" [all_outputs]
}

set out [open $table w]
set costs [join [lmap {kinds reach} $reaches { format "%.0f ps (%s)" $reach $kinds }] " or "]
puts $out [format "Spare reach of %s at SS: the setup slack that a net needs to take a spare gate, %s." $level $costs]
puts $out ""
set header [format "%-26s %9s %11s" group endpoints "worst (ps)"]
dict for {kinds reach} $reaches {
    append header [format "  %-18s" "$kinds ($reach ps)"]
}
puts $out [string trimright $header]
set below {}
dict for {name ends} $groups {
    set count 0
    foreach end $ends {
        if {[get_property $end slack_max] < 1e20} { incr count }
    }
    if {!$count} {
        fail "reach: group $name has no timed endpoint"
        continue
    }
    # The worst path, whose slack has the common clock path's pessimism taken out, as in
    # sign-off; the endpoints' own slack keeps it.
    set paths [find_timing_paths -path_delay max -to $ends -group_path_count 1 -sort_by_slack]
    set worst [sta::time_sta_ui [[lindex $paths 0] slack]]
    set row [format "%-26s %9d %11.1f" $name $count $worst]
    dict for {kinds reach} $reaches {
        if {$worst >= $reach} {
            set fits yes
        } else {
            set fits no
            dict lappend below $kinds $name
        }
        append row [format "  %-18s" $fits]
    }
    puts $out [string trimright $row]
}

set summary {}
dict for {kinds reach} $reaches {
    set names [expr {[dict exists $below $kinds] ? [dict get $below $kinds] : {}}]
    set line [format "below %.0f ps (%s): %d of %d groups, %s" $reach $kinds [llength $names] [dict size $groups] \
        [expr {[llength $names] ? [join $names {, }] : "none"}]]
    lappend summary $line
}
puts $out ""
puts $out [join $summary \n]
close $out

pass [format "reach: %s worst %.1f ps, %s" $level $level_worst [join $summary " / "]]
finish "spare reach of $level"
