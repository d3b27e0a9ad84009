source flow/dms_top/setup.tcl

open_top_stage routed {ss ff}
set ::clock_tree_built 1
read_sdc $sdc
read_spef $build/routed.spef
set block [ord::get_db_block]

# Left by routing
foreach corner {ss ff} {
    report_checks -path_delay min_max -scenes $corner -format slack_only
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/eco.limits_before.rpt
report_clock_trunk {ss ff} $build/eco.taps_before.rpt

# Tap trim
# The clock stage balanced the taps on estimates. On the extracted layout the riser match is
# set again for the far ends of both trunks to arrive together, and then the padded taps are
# brought to the middle of the unpadded ones. Only thresholds change, of the match and the
# pads, which keeps every footprint and wire, so nothing is routed again. The slow corner
# leads; the fast one counts a quarter.
proc far_gap {} {
    set ends {}
    foreach orient {R0 MY} {
        lappend ends [tcl::mathfunc::max {*}[lmap {label tile} [tile_order] {
            if {[$tile getOrient] ne $orient} continue
            clock_arrival [$tile getName]/clk ss
        }]]
    }
    expr {abs([lindex $ends 0] - [lindex $ends 1])}
}
proc tap_miss {pin targets} {
    expr {abs([clock_arrival $pin ss] - [dict get $targets ss]) + 0.25 * abs([clock_arrival $pin ff] - [dict get $targets ff])}
}
# The threshold of a cell from the choices that gives the least cost, a command
proc trim {name flavors cost} {
    set start [[[[ord::get_db_block] findInst $name] getMaster] getName]
    set best [list $start [{*}$cost]]
    unset_dont_touch $name
    foreach flavor $flavors {
        set cell [regsub {_ASAP7_75t_[A-Z]+$} $start _ASAP7_75t_$flavor]
        if {$cell eq $start} continue
        replace_cell $name $cell
        set value [{*}$cost]
        if {$value < [lindex $best 1]} {
            set best [list $cell $value]
        }
    }
    replace_cell $name [lindex $best 0]
    set_dont_touch $name
    expr {[lindex $best 0] ne $start}
}

unset_dont_use [get_lib_cells BUFx*_ASAP7_75t_$trunk_vt]
set swaps [trim clock_middle_match {SL L R} far_gap]
set targets [dict create]
foreach corner {ss ff} {
    set fixed [lmap {label tile} [tile_order] {
        if {[llength [trunk_pads [tap_cell $tile]]]} continue
        clock_arrival [$tile getName]/clk $corner
    }]
    dict set targets $corner [expr {([tcl::mathfunc::min {*}$fixed] + [tcl::mathfunc::max {*}$fixed]) / 2}]
}
foreach {label tile} [tile_order] {
    for {set pass 0} {$pass < 2} {incr pass} {
        foreach pad [trunk_pads [tap_cell $tile]] {
            incr swaps [trim [$pad getName] {SL L R} [list tap_miss [$tile getName]/clk $targets]]
        }
    }
}
set_dont_use [get_lib_cells BUFx*_ASAP7_75t_$trunk_vt]
puts "eco: $swaps trunk cells change threshold"
report_clock_trunk {ss ff} $build/eco.taps.rpt

# Any violation of timing or limits
proc violations {} {
    expr {[sta::worst_slack -max] < 0 || [sta::worst_slack -min] < 0 || [sta::max_slew_violation_count] > 0
          || [sta::max_capacitance_violation_count] > 0 || [sta::max_fanout_violation_count] > 0}
}

# Where each net's pins stand
# A net is routed again when one of its cells is new, moved or swapped for another size.
proc net_pins {block} {
    set pins {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set places {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend places [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getWidth] {*}[$inst getLocation] [$inst getOrient]]
        }
        dict set pins [$net getName] [lsort $places]
    }
    return $pins
}

proc unrouted_nets {block} {
    set count 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            incr count
        }
    }
    return $count
}

# Repair rounds
# A round runs only where violations are left, and each repair only on its own kind; the
# nets that it touched are routed again and the layout extracted afresh. Hold keeps the
# clock stage's margin of 5 ps.
set hold_margin 5
for {set round 1} {$round <= 3 && [violations]} {incr round} {
    set before [net_pins $block]
    global_route -start_incremental
    repair_design
    if {[sta::worst_slack -max] < 0} {
        repair_timing -setup
    }
    if {[sta::worst_slack -min] < $hold_margin} {
        repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
    }
    detailed_placement
    check_placement
    dict for {name places} [net_pins $block] {
        if {![dict exists $before $name] || [dict get $before $name] ne $places} {
            set wire [[$block findNet $name] getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
    }
    global_route -end_incremental
    set touched [unrouted_nets $block]
    puts "eco: round $round routes $touched nets again"
    lassign [split $signal_layers -] bottom_layer top_layer
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -output_drc $build/eco.drc.rpt
    save_stage eco
    extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
    write_spef $build/eco.spef
    read_spef $build/eco.spef
}
if {$round == 1} {
    save_stage eco
}

check_constraints $build/eco.constraints.rpt
check_supplies 1
check_macros

# Reports
foreach corner {ss ff} {
    report_checks -path_delay min_max -scenes $corner -format slack_only
}
report_tns
report_tns -min
report_clock_trunk {ss ff} $build/eco.taps.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $build/eco.paths.rpt
report_checks -path_delay min -scenes ff -group_path_count 5 -fields {slew capacitance fanout} > $build/eco.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/eco.limits.rpt
