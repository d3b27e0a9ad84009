# Release 1.5, the tile: a close pair is a duplicate only with one charge
source flow/dms_tile/setup.tcl
source flow/metal/lib.tcl

set_thread_count 4

open_stage start {ss ff}
check_base tile flow/spare/dms_tile.base.txt
set ::clock_tree_built 1
read_sdc $sdc
set block [ord::get_db_block]
estimate_parasitics -placement

# The cone of each lane's pair_valid[3]
# Synthesis made the flag's next state an OR4 of the pair's isolation miss, a duplicate
# (an AND5 of every inverted bit 18 to 2 of stage2_dist), the stage 2 flag's QN and the reset,
# inverted into D. The duplicate term gains the charge: it holds only while the inverted
# stage2_opposite is high too, by a spare NAND2 and INV on the way into the OR4.
#   lane  OR4     duplicate net  stage2_opposite QN
set lanes {
    0     _29429_ _16155_        _03220_
    1     _19862_ _06031_        _03219_
}

set ::touched {}
set taken {}
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental

foreach {lane or4_name duplicate_name opposite_name} $lanes {
    set or4_input [expect_pin $or4_name B $duplicate_name]
    set or4 [$or4_input getInst]
    set duplicate [$block findNet $duplicate_name]
    set opposite [$block findNet $opposite_name]
    set and5 [[net_driver $duplicate] getInst]
    set flop [[net_driver $opposite] getInst]
    if {[string map {\\ {}} [$flop getName]] ne "g_lane\[$lane\].u_lane.stage2_opposite\$_DFF_P_"} {
        error "metal: $opposite_name is driven by [$flop getName]"
    }
    if {[llength [$duplicate getITerms]] != 2} { error "metal: $duplicate_name has loads besides the OR4" }

    set nand [lindex [nearest_spares nand2 [list $and5 $or4 $flop] $taken] 0]
    set inv [lindex [nearest_spares inv [list $nand $or4] $taken] 0]
    lappend taken [$nand getName] [$inv getName]
    foreach spare [list $nand $inv] {
        set tie [[$spare findITerm A] getNet]
        $tie setDoNotTouch 0
        $spare setDoNotTouch 0
    }
    puts [format "metal: lane %d takes %s (%.1f um from the AND5, %.1f from stage2_opposite) and %s (%.1f um from the OR4)" \
        $lane [$nand getName] [distance $nand $and5] [distance $nand $flop] [$inv getName] [distance $inv $or4]]

    set nand_out [odb::dbNet_create $block "[$nand getName]_out"]
    set inv_out [odb::dbNet_create $block "[$inv getName]_out"]
    move_pin [$nand findITerm A] $duplicate
    move_pin [$nand findITerm B] $opposite
    move_pin [$nand findITerm Y] $nand_out
    move_pin [$inv findITerm A] $nand_out
    move_pin [$inv findITerm Y] $inv_out
    move_pin $or4_input $inv_out

    foreach spare [list $nand $inv] {
        $spare setDoNotTouch 1
    }
}
foreach group_tie [lsort -unique [lmap name $taken { string range $name 0 8 }]] {
    [$block findNet "${group_tie}_tie"] setDoNotTouch 1
}

reroute_touched

check_constraints $build/final.constraints.rpt
check_supplies 1
check_macros

# The database is saved ahead of extraction, which drops the router's patches.
save_stage final

# Extracted timing
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef
foreach corner {ss ff} {
    report_checks -path_delay min_max -scenes $corner -format slack_only
    report_clock_latency -scenes $corner
    report_clock_skew -scenes $corner
}
report_tns
report_tns -min
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $build/final.paths.rpt
report_checks -path_delay min -scenes ff -group_path_count 5 -fields {slew capacitance fanout} > $build/final.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/final.limits.rpt

# The new paths
foreach name $taken {
    set pin [get_pins $name/Y]
    report_checks -path_delay max -through $pin -format end -scenes ss
    report_checks -path_delay min -through $pin -format end -scenes ff
    report_checks -path_delay max -through $pin -scenes ss > $build/final.$name.setup.rpt
    report_checks -path_delay min -through $pin -scenes ff > $build/final.$name.hold.rpt
}
report_design_area
