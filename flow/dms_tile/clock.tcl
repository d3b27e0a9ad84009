source flow/dms_tile/setup.tcl

open_stage placed {ss ff}
read_sdc $sdc
set block [ord::get_db_block]

# Branches of the tree
# The free branch clocks the chain registers, lists, merge, configuration and the lanes' valid
# flags; each clock gate clocks one lane's data registers or the partner stage. They are told
# apart here, before the tree hides the gates' outputs behind buffers.
set gates [get_cells -filter "ref_name =~ ICG*"]
set branches [dict create free {}]
foreach pin [get_pins -of_objects [get_nets -of_objects [get_ports clk]] -filter "direction == input"] {
    if {![string match ICG* [get_property [get_property $pin instance] ref_name]]} {
        dict lappend branches free [get_full_name $pin]
    }
}
foreach gate $gates {
    set gated [get_nets -of_objects [get_pins [get_full_name $gate]/GCLK]]
    dict set branches [get_full_name $gate] [lmap pin [get_pins -of_objects $gated -filter "direction == input"] { get_full_name $pin }]
}

# Arrival of each branch at its registers, corner by corner
proc report_branches {branches corners file} {
    set out [open $file w]
    puts $out [format "%-44s %-6s %9s %9s %9s %9s" branch corner registers "min (ps)" "mean (ps)" "max (ps)"]
    foreach corner $corners {
        dict for {name pins} $branches {
            set times {}
            foreach pin $pins {
                with_output_to_variable text {report_arrival -scene $corner -digits 3 [get_pins $pin]}
                if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
                    lappend times [expr {($early + $late) / 2}]
                }
            }
            set times [lsort -real $times]
            puts $out [format "%-44s %-6s %9d %9.1f %9.1f %9.1f" $name $corner [llength $times] \
                [lindex $times 0] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [lindex $times end]]
        }
    }
    close $out
}

# Clock gates at the clock entry
# The gates stand side by side in the rows just below the clk pin, where the free tree starts.
# Every gated subtree then starts at the root and spans about as far to its registers as the
# free branches do, so the tree matches them with little padding. The gates are fixed there,
# because the tree builder otherwise moves each one into its lane.
set entry [[$block findBTerm clk] getBBox]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set gate_pitch [ord::microns_to_dbu 1.5]
set x [expr {([$entry xMin] + [$entry xMax]) / 2 - ([llength $gates] - 1) * $gate_pitch / 2}]
set y [expr {[$core yMax] - 4 * $row_height}]
foreach gate $gates {
    set inst [$block findInst [get_full_name $gate]]
    $inst setLocation $x $y
    incr x $gate_pitch
}
detailed_placement
foreach gate $gates {
    [$block findInst [get_full_name $gate]] setPlacementStatus FIRM
}

# Tree
# The kit prices clock wires at 51 ohm/um, while the tree is routed on M4 and M5 at about
# 20, so the estimates take those layers' values. The skew bound keeps the builder from
# spending skew on data paths: port registers must stay within 30 ps of the mean arrival.
set_wire_rc -clock -layers [split $clock_layers -]
estimate_parasitics -placement
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set ::clock_skew_bound 25
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list $clock_buffers
foreach gate $gates {
    set inst [$block findInst [get_full_name $gate]]
    lassign [$inst getLocation] x y
    puts "clock gate [$inst getName] ([[$inst getMaster] getName]) at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
}

# Port budgets on the tree
set ::clock_tree_built 1
read_sdc $sdc
estimate_parasitics -placement
report_cts -out_file $build/clock.tree.rpt
report_branches $branches {ss ff} $build/clock.branches.rpt
foreach corner {ss ff} {
    report_clock_latency -scenes $corner
    report_clock_skew -scenes $corner
}

# Timing on the tree
foreach corner {ss ff} {
    report_checks -path_delay min_max -scenes $corner -format slack_only
}

# Repair
# Hold is repaired 5 ps past its limit. Flat timing of the top reads hold inside a block a
# few picoseconds worse than the block alone, and it is far cheaper to pad here than there.
set hold_margin 5
set cells [llength [$block getInsts]]
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
puts "repair added [expr {[llength [$block getInsts]] - $cells}] cells"
detailed_placement
check_placement

check_constraints $build/clock.constraints.rpt
check_supplies 1
check_macros

# Reports
estimate_parasitics -placement
foreach corner {ss ff} {
    report_checks -path_delay min_max -scenes $corner -format slack_only
}
report_tns
report_tns -min
report_design_area
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $build/clock.paths.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} > $build/clock.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/clock.limits.rpt
save_stage clock
