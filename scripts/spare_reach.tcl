# Register groups of the tile whose worst setup slack at SS is below the reach of a spare gate
source scripts/checks_lib.tcl

# Reach
# A NAND2xp5 of a spare group, 14 um from the net that it joins, costs a path about 38 ps
# in the gate at SS (2.4 fF of wire and one input pin), 7 to 20 ps on a driver of INVx1
# strength or more for the branch to it, and about 1 ps in the wires. A signal with less
# setup slack than this cannot take a spare gate. NOR2xp33 and XOR2xp5 cost some 20 ps
# more, and a NAND2xp5 as the driver some 10 ps more.
set reach [expr {[info exists ::env(REACH_PS)] && $::env(REACH_PS) ne "" ? $::env(REACH_PS) : 60}]
set table [setting REACH_TABLE]

read_cell_libraries ss
read_verilog [input_file REACH_NETLIST]
link_design dms_tile
set spef [input_file REACH_SPEF]
read_spef $spef
set ::clock_tree_built 1
read_sdc [input_file REACH_SDC]
read_spef $spef
check_annotation
set tile_worst [sta::worst_slack -max]

# Register groups
# The groups are those by which the placement stage reports its slack, read from its script.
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

set out [open $table w]
puts $out [format "Spare reach at SS: %.0f ps of setup slack (a NAND2xp5 spare 14 um from its net)." $reach]
puts $out ""
puts $out [format "%-26s %9s %11s  %s" group endpoints "worst (ps)" "spare gate"]
set below {}
dict for {name patterns} $stages {
    set ends {}
    foreach pattern $patterns {
        lappend ends {*}[get_pins -quiet $pattern] {*}[get_ports -quiet $pattern]
    }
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
    set fits [expr {$worst >= $reach ? "yes" : "no"}]
    if {$fits eq "no"} { lappend below $name }
    puts $out [format "%-26s %9d %11.1f  %s" $name $count $worst $fits]
}
close $out

pass [format "reach: %d of %d register groups below %.0f ps (tile worst %.1f ps): %s" [llength $below] [dict size $stages] \
    $reach $tile_worst [expr {[llength $below] ? [join $below {, }] : "none"}]]
finish "spare reach"
