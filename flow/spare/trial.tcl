# Trial change in metal alone on a copy of the finished spare-cell tile
source flow/dms_tile/setup.tcl

# Four threads: the change is small, and full builds share the machine.
set_thread_count 4

open_stage start {ss ff}
set ::clock_tree_built 1
read_sdc $sdc
set block [ord::get_db_block]

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc inst_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    lassign [inst_center $a] ax ay
    lassign [inst_center $b] bx by
    ord::dbu_to_microns [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# The clock gate whose output reaches a leaf net through the tree's buffers, or free
proc tree_branch {net} {
    while {1} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} { return free }
        if {[[$driver getMTerm] getName] eq "GCLK"} { return [[$driver getInst] getName] }
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL"} { error "trial: clock driver [[$driver getInst] getName] has no input A" }
        set net [$input getNet]
    }
}

proc hold_slack_ff {pin} {
    set worst ""
    foreach end [find_timing_paths -path_delay min -to [get_pins $pin] -scenes ff] {
        set slack [sta::time_sta_ui [$end slack]]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    if {$worst eq ""} { error "trial: no hold check at $pin" }
    return $worst
}

# The leaf net of a clock branch with a sink nearest to a cell
proc nearest_leaf {flop branch leaves} {
    set block [ord::get_db_block]
    set best {}
    dict for {name leaf_branch} $leaves {
        if {$leaf_branch ne $branch} continue
        set net [$block findNet $name]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set span [distance $flop [$iterm getInst]]
            if {![llength $best] || $span < [lindex $best 0]} { set best [list $span $net] }
        }
    }
    return [lindex $best 1]
}

# Moves a pin to another net, or off its net, and notes both nets for the router
proc move_pin {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend ::touched [$old getName]
        $iterm disconnect
    }
    if {$net ne "NULL"} {
        lappend ::touched [$net getName]
        $iterm connect $net
    }
}

# Spare gate on a live net
# Net _07408_ (INVx1 _21238_, three loads) lies 12.4 um from group 08, near the largest
# distance that the groups leave, on paths with about 790 ps of setup slack at SS. The
# group's NOR2 takes it, with the tie net as its other input, and the group's INV restores
# the polarity for two of the three loads, so the function is unchanged.
set gate_group 8
set gate_net [$block findNet _07408_]
set gate_loads {_21240_/B2 _21240_/B3}
foreach pin $gate_loads {
    lassign [split $pin /] name terminal
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst findITerm $terminal] getNet] ne $gate_net} {
        error "trial: $pin is not a load of net _07408_"
    }
}
set nor [$block findInst [spare_name $gate_group nor2 1]]
set inv [$block findInst [spare_name $gate_group inv 1]]
foreach spare [list $nor $inv] {
    if {![spare_is_unused $spare]} { error "trial: [$spare getName] is in use" }
}

# Spare flop
# The flop joins a chain between two neighbours of one clock branch, near it and on one scan
# enable net, and is clocked from the branch's leaf net nearest to it. Each pair is tried in
# order of distance: both new shift hops are timed for hold at FF with the pins connected,
# and the first pair that leaves the margin on both is taken. The new wires are not yet
# routed, so the margin is twice the flow's 5 ps. Pins that join a net with extracted
# parasitics would leave it half annotated, so the whole tile is timed on placement
# estimates until the new wires are extracted.
set flop_group 8
set flop [$block findInst [spare_name $flop_group sdfh 1]]
if {![spare_is_unused $flop]} { error "trial: [$flop getName] is in use" }
set flop_tie [[$flop findITerm CLK] getNet]
set flop_reach 12.0
set hold_margin 10.0
set tried_pairs 6

set pairs {}
set leaves {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [spare_is_unused $inst]} continue
    set clock [[$inst findITerm CLK] getNet]
    set branch [tree_branch $clock]
    dict set leaves [$clock getName] $branch
    set previous [net_driver [[$inst findITerm SI] getNet]]
    if {$previous eq "NULL" || [[$previous getMTerm] getName] ne "QN"} continue
    set first [$previous getInst]
    if {[tree_branch [[$first findITerm CLK] getNet]] ne $branch} continue
    if {[[$first findITerm SE] getNet] ne [[$inst findITerm SE] getNet]} continue
    set span [expr {[distance $flop $first] + [distance $flop $inst]}]
    if {$span <= $flop_reach} {
        lappend pairs [list $span $first $inst $branch]
    }
}
set pairs [lsort -real -index 0 $pairs]
puts "trial: [llength $pairs] neighbour pairs of one branch within $flop_reach um of [$flop getName]"

# Connects the flop between a pair, or takes it out again
proc stitch_flop {flop first second leaf} {
    set block [ord::get_db_block]
    set out [odb::dbNet_create $block "[$flop getName]_out"]
    move_pin [$flop findITerm CLK] $leaf
    move_pin [$flop findITerm SE] [[$first findITerm SE] getNet]
    move_pin [$flop findITerm SI] [[$first findITerm QN] getNet]
    move_pin [$flop findITerm QN] $out
    move_pin [$second findITerm SI] $out
}

proc unstitch_flop {flop first second tie} {
    set block [ord::get_db_block]
    move_pin [$second findITerm SI] [[$first findITerm QN] getNet]
    foreach pin {CLK SE SI} {
        move_pin [$flop findITerm $pin] $tie
    }
    move_pin [$flop findITerm QN] NULL
    odb::dbNet_destroy [$block findNet "[$flop getName]_out"]
}

# The used spares and their groups' tie nets keep dont_touch, as in every unused group, but
# must be free of it while pins leave them.
set gate_tie [[$nor findITerm A] getNet]
set held [list $nor $inv $gate_tie $flop_tie]
foreach object $held {
    $object setDoNotTouch 0
}

estimate_parasitics -placement
set chosen {}
set tried 0
puts [format "trial: %-48s %-48s %7s %9s %9s" first second "span" "hold in" "hold out"]
foreach pair $pairs {
    if {[incr tried] > $tried_pairs} break
    lassign $pair span first second branch
    set leaf [nearest_leaf $flop $branch $leaves]
    stitch_flop $flop $first $second $leaf
    set hold_in [hold_slack_ff "[$flop getName]/SI"]
    set hold_out [hold_slack_ff "[$second getName]/SI"]
    unstitch_flop $flop $first $second $flop_tie
    puts [format "trial: %-48s %-48s %7.2f %9.1f %9.1f" [$first getName] [$second getName] $span $hold_in $hold_out]
    if {$hold_in >= $hold_margin && $hold_out >= $hold_margin} {
        set chosen [list $first $second $leaf]
        break
    }
}
if {![llength $chosen]} { error "trial: no pair near [$flop getName] meets hold at FF on both hops" }
lassign $chosen first second leaf
puts "trial: [$flop getName] goes between [$first getName] and [$second getName] on [$leaf getName] ([tree_branch $leaf])"

# Edits
# The router works on the nets that the edits touched: their wires are taken off, and global
# routing and the detailed router lay them again. Cells, fill and the other wires stay.
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental
set touched {}

# The gate
set nor_out [odb::dbNet_create $block "[$nor getName]_out"]
set inv_out [odb::dbNet_create $block "[$inv getName]_out"]
move_pin [$nor findITerm A] $gate_net
move_pin [$nor findITerm Y] $nor_out
move_pin [$inv findITerm A] $nor_out
move_pin [$inv findITerm Y] $inv_out
foreach pin $gate_loads {
    lassign [split $pin /] name terminal
    move_pin [[$block findInst $name] findITerm $terminal] $inv_out
}

# The flop
stitch_flop $flop $first $second $leaf

foreach object $held {
    $object setDoNotTouch 1
}

set touched [lsort -unique $touched]
set rerouted 0
foreach name $touched {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
global_route -end_incremental
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -output_drc $build/trial.drc.rpt
puts "trial: [llength $touched] nets touched, $rerouted of them with wires taken off: [join $touched {, }]"

check_constraints $build/trial.constraints.rpt
check_supplies 1
check_macros

# The database is saved ahead of extraction, which drops the router's patches.
save_stage trial

# Extracted timing
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build/trial.spef
read_spef $build/trial.spef
foreach corner {ss ff} {
    report_checks -path_delay min_max -scenes $corner -format slack_only
}
report_tns
report_tns -min
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $build/trial.paths.rpt
report_checks -path_delay min -scenes ff -group_path_count 5 -fields {slew capacitance fanout} > $build/trial.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/trial.limits.rpt
