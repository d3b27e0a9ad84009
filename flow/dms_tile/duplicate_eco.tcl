# Release 1.1 on the released tile: each lane's valid flag into stage 3 also needs dist > 2
source flow/dms_tile/setup.tcl

read_kit {ss ff}
read_db $::env(ECO_START_DB)
read_wire_rc
set ::clock_tree_built 1
read_sdc $sdc
set db [ord::get_db]
set block [ord::get_db_block]

# Free sites
# Every row is indexed by its cells: fill cells can give way, all others block. Each new cell
# goes into the nearest run of sites that holds only fill, in the row's orientation.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict set rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set blocked {}
set fill {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set y [$box yMin]
    if {[string match FILLER* [[$inst getMaster] getName]]} {
        dict lappend fill $y $inst
    } else {
        dict lappend blocked $y [list [$box xMin] [$box xMax]]
    }
}

# Nearest free place of a master to a point, within eight rows up or down
proc free_place {master x y} {
    global rows blocked site_width row_height
    set width [$master getWidth]
    set best {}
    set row_y [expr {int(round(double($y) / $row_height)) * $row_height}]
    for {set step -8} {$step <= 8} {incr step} {
        set candidate_y [expr {$row_y + $step * $row_height}]
        if {![dict exists $rows $candidate_y]} continue
        lassign [dict get $rows $candidate_y] row_start row_end orient
        set spans {}
        if {[dict exists $blocked $candidate_y]} {
            set spans [lsort -integer -index 0 [dict get $blocked $candidate_y]]
        }
        set gap_start $row_start
        foreach span [concat $spans [list [list $row_end $row_end]]] {
            lassign $span span_start span_end
            if {$span_start - $gap_start >= $width} {
                set want [expr {$x - $width / 2}]
                set want [expr {max($gap_start, min($span_start - $width, $want))}]
                set want [expr {$row_start + (($want - $row_start) / $site_width) * $site_width}]
                if {$want < $gap_start} {
                    incr want $site_width
                }
                if {$want + $width <= $span_start} {
                    set cost [expr {abs($want + $width / 2 - $x) + abs($candidate_y + $row_height / 2 - $y)}]
                    if {$best eq "" || $cost < [lindex $best 0]} {
                        set best [list $cost $want $candidate_y $orient]
                    }
                }
            }
            set gap_start [expr {max($gap_start, $span_end)}]
        }
    }
    if {$best eq ""} {
        error "eco: no free sites for [$master getName] near $x $y"
    }
    return [lrange $best 1 end]
}

# Centre of the cells on a list of pins
proc pins_centre {iterms} {
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
        set box [[$iterm getInst] getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set count [llength $iterms]
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# A new cell beside the pins that it joins. The fill under it is removed and counted.
set fill_removed {}
set cells_added {}
proc add_cell {name master_name near} {
    global db block blocked fill fill_removed cells_added
    set master [$db findMaster $master_name]
    lassign [pins_centre $near] x y
    lassign [free_place $master $x $y] place_x place_y orient
    set width [$master getWidth]
    set kept {}
    foreach filler [expr {[dict exists $fill $place_y] ? [dict get $fill $place_y] : {}}] {
        set box [$filler getBBox]
        if {[$box xMax] > $place_x && [$box xMin] < $place_x + $width} {
            lappend fill_removed [$filler getName]
            odb::dbInst_destroy $filler
        } else {
            lappend kept $filler
        }
    }
    dict set fill $place_y $kept
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $place_x $place_y
    $inst setPlacementStatus PLACED
    dict lappend blocked $place_y [list $place_x [expr {$place_x + $width}]]
    lappend cells_added $name
    return $inst
}

# A new net from an output pin to input pins
proc add_net {name driver loads} {
    global block
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
    $driver connect $net
    foreach load $loads {
        $load connect $net
    }
    return $net
}

proc pin {inst name} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL"} {
        error "eco: [$inst getName] has no pin $name"
    }
    return $iterm
}

proc find_flop {name} {
    global block
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no flop $name"
    }
    return $inst
}

global_route -start_incremental

# The compare, lane by lane
# A pair is distinct when a bit of stage2_dist above bit 1 is set. The flops keep only QN,
# which holds the complement of the register, so the compare is a NAND of the QN outputs of
# bits 18 to 2. The valid flag's D pin then takes its old input ANDed with the compare.
set rerouted {}
foreach lane {0 1} {
    set prefix "g_lane\[$lane\].u_lane"
    set tag "duplicate_lane$lane"
    set complement {}
    for {set bit 2} {$bit < 19} {incr bit} {
        set flop [find_flop "$prefix.stage2_dist\[$bit\]\$_DFF_P_"]
        lappend complement [pin $flop QN]
    }
    set valid [find_flop "$prefix.pair_valid\[3\]\$_SDFF_PP0_"]
    set valid_d [pin $valid D]
    set old_net [$valid_d getNet]

    # Bits 18 to 4 in three AND5, bits 3 and 2 in the NAND
    set groups {}
    foreach first {12 7 2} index {0 1 2} {
        set inputs [lrange $complement $first [expr {$first + 4}]]
        set cell [add_cell "$tag.u_high$index" AND5x1_ASAP7_75t_L $inputs]
        lappend groups $cell
        foreach input $inputs letter {A B C D E} {
            [pin $cell $letter] connect [$input getNet]
        }
    }
    set upper [add_cell "$tag.u_upper" AND3x1_ASAP7_75t_L [lmap group $groups {pin $group Y}]]
    set low_inputs [lrange $complement 0 1]
    set distinct [add_cell "$tag.u_distinct" NAND3x1_ASAP7_75t_L [concat [list [pin $upper Y]] $low_inputs]]
    [pin $distinct B] connect [[lindex $low_inputs 0] getNet]
    [pin $distinct C] connect [[lindex $low_inputs 1] getNet]
    set gate [add_cell "$tag.u_gate" AND2x2_ASAP7_75t_L [list $valid_d [pin $distinct Y]]]

    add_net "$tag.high0" [pin [lindex $groups 0] Y] [list [pin $upper A]]
    add_net "$tag.high1" [pin [lindex $groups 1] Y] [list [pin $upper B]]
    add_net "$tag.high2" [pin [lindex $groups 2] Y] [list [pin $upper C]]
    add_net "$tag.upper" [pin $upper Y] [list [pin $distinct A]]
    add_net "$tag.distinct" [pin $distinct Y] [list [pin $gate B]]
    $valid_d disconnect
    [pin $gate A] connect $old_net
    add_net "$tag.valid" [pin $gate Y] [list $valid_d]

    lappend rerouted $old_net
    foreach input $complement {
        lappend rerouted [$input getNet]
    }
}
global_connect

# Placement
# Every cell of the released tile stays where it was; only fill made room.
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
        error "eco: [$inst getName] is not placed"
    }
}
check_placement
puts "eco: [llength $cells_added] cells added, [llength $fill_removed] fill cells gave way"
set fill_file [open $build/eco.fill_removed.txt w]
puts $fill_file [join [lsort $fill_removed] \n]
close $fill_file

# Routing of the touched nets
# The nets whose pins changed lose their wires, and the router connects them again with
# the new nets.
foreach net [lsort -unique $rerouted] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -output_drc $build/eco.drc.rpt

# Fill
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
global_connect
check_placement

check_constraints $build/final.constraints.rpt
check_supplies 1
check_macros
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
foreach lane {0 1} {
    set valid [find_flop "g_lane\[$lane\].u_lane.pair_valid\[3\]\$_SDFF_PP0_"]
    report_checks -to [sta::find_pin "[$valid getName]/D"] -path_delay min_max -fields {slew capacitance fanout}
}
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $build/final.paths.rpt
report_checks -path_delay min -scenes ff -group_path_count 5 -fields {slew capacitance fanout} > $build/final.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/final.limits.rpt
report_design_area
