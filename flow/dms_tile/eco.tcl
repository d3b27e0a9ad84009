source flow/dms_tile/setup.tcl

open_stage routed {ss ff}
set ::clock_tree_built 1
read_sdc $sdc
read_spef $build/routed.spef
set block [ord::get_db_block]

# Violations left by routing
foreach corner {ss ff} {
    report_checks -path_delay min_max -scenes $corner -format slack_only
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/eco.limits_before.rpt

# Any violation of timing or limits
proc violations {} {
    expr {[sta::worst_slack -max] < 0 || [sta::worst_slack -min] < 0 || [sta::max_slew_violation_count] > 0
          || [sta::max_capacitance_violation_count] > 0 || [sta::max_fanout_violation_count] > 0}
}

# Where each net's pins stand
# A net is routed again when one of its cells is new, moved or swapped for another.
proc net_pins {block} {
    set pins {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set places {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend places [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        }
        dict set pins [$net getName] [lsort $places]
    }
    return $pins
}

# Nets without wires
# The incremental session also takes the wires off nets whose pins it saw change, so the
# router goes by what is left unwired rather than by the nets found above.
proc unrouted_nets {block} {
    set count 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            incr count
        }
    }
    return $count
}

# One round of repair
# Each repair runs only where its own kind of violation is left, since on a met design the
# repair would still resize cells across the tile and send their nets back to the router.
# Hold keeps the clock stage's margin of 5 ps. Returns the count of nets routed again.
proc repair_round {block} {
    global build signal_layers
    set hold_margin 5
    set before [net_pins $block]
    global_route -start_incremental
    repair_design
    if {[sta::worst_slack -max] < 0} {
        repair_timing -setup
    }
    if {[sta::worst_slack -min] < $hold_margin} {
        repair_timing -hold -hold_margin $hold_margin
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
    if {$touched} {
        lassign [split $signal_layers -] bottom_layer top_layer
        detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -output_drc $build/eco.drc.rpt
    }
    return $touched
}

# Rounds
# Repair on routed wires can leave a few ends that it judged by estimates; the next round,
# on a fresh extraction, closes them. A third round that still leaves violations stops the
# build at the end checks.
for {set round 1} {$round <= 3} {incr round} {
    set touched [repair_round $block]
    puts "eco: round $round routed $touched nets again"
    save_stage eco
    extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
    write_spef $build/eco.spef
    read_spef $build/eco.spef
    if {!$touched || ![violations]} break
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
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $build/eco.paths.rpt
report_checks -path_delay min -scenes ff -group_path_count 5 -fields {slew capacitance fanout} > $build/eco.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/eco.limits.rpt
