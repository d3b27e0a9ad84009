source flow/dms_top/setup.tcl

open_top_stage placed {ss ff}
read_sdc $sdc
set block [ord::get_db_block]
set core [$block getCoreArea]

# Tiles and channels
# The return row's north edges face the middle channel and the forward row's the north
# channel, and each trunk runs along the middle of its channel.
set order [tile_order]
set forward [lmap {label tile} $order { if {[$tile getOrient] eq "R0"} { set tile } else continue }]
set return [lmap {label tile} $order { if {[$tile getOrient] eq "MY"} { set tile } else continue }]
set return_top [tcl::mathfunc::max {*}[lmap tile $return { [$tile getBBox] yMax }]]
set forward_bottom [tcl::mathfunc::min {*}[lmap tile $forward { [$tile getBBox] yMin }]]
set forward_top [tcl::mathfunc::max {*}[lmap tile $forward { [$tile getBBox] yMax }]]
set strip_right [tcl::mathfunc::min {*}[lmap {label tile} $order { [$tile getBBox] xMin }]]
set middle_y [expr {($return_top + $forward_bottom) / 2}]
set north_y [expr {($forward_top + [$core yMax]) / 2}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Fixed places
# A trunk cell takes the free sites nearest to its place in the nearest row that has room,
# clear of taps and of the other trunk cells. Plain cells in its way move at the next
# legalization.
proc place_fixed {inst x y} {
    set block [ord::get_db_block]
    $inst setPlacementStatus PLACED
    set width [[$inst getMaster] getWidth]
    set rows [lsort -integer -index 0 [lmap row [$block getRows] {
        set box [$row getBBox]
        if {$x < [$box xMin] || $x > [$box xMax]} continue
        list [expr {abs([$box yMin] - $y)}] $row
    }]]
    foreach entry [lrange $rows 0 7] {
        set row [lindex $entry 1]
        set box [$row getBBox]
        set site [[$row getSite] getWidth]
        set taken {}
        foreach other [$block getInsts] {
            if {$other eq $inst || [$other getPlacementStatus] ni {FIRM LOCKED COVER}} continue
            set other_box [$other getBBox]
            if {[$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} continue
            lappend taken [list [$other_box xMin] [$other_box xMax]]
        }
        set start [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
        for {set step 0} {$step < 400} {incr step} {
            set left [expr {$start + ($step % 2 ? -1 : 1) * (($step + 1) / 2) * $site}]
            set right [expr {$left + $width}]
            if {$left < [$box xMin] || $right > [$box xMax]} continue
            set free 1
            foreach span $taken {
                if {$left < [lindex $span 1] && [lindex $span 0] < $right} { set free 0; break }
            }
            if {!$free} continue
            $inst setOrient [$row getOrient]
            $inst setLocation $left [$box yMin]
            $inst setPlacementStatus FIRM
            return
        }
    }
    error "clock: no free site for [$inst getName] near [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
}

# A fixed SLVT buffer from an input net, driving a new clock net named after it. Cell and
# net names differ, since some netlist readers refuse a cell and a net of one name.
proc trunk_cell {name cell input x y} {
    global trunk_vt
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster ${cell}_ASAP7_75t_$trunk_vt] $name]
    place_fixed $inst $x $y
    [$inst findITerm A] connect $input
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    return $net
}

# A padding buffer just ahead of a trunk cell's input, fixed close to it and named after it
proc pad_before {inst cell name} {
    set block [ord::get_db_block]
    lassign [$inst getLocation] x y
    set new [insert_buffer -buffer_cell $cell -load_pins [get_pins [$inst getName]/A] -buffer_name $name -net_name ${name}_net]
    set pad [$block findInst [get_full_name $new]]
    $pad rename $name
    set net [[$pad findITerm Y] getNet]
    $net rename ${name}_net
    $net setSigType CLOCK
    place_fixed $pad $x [expr {$y + [[$pad getMaster] getHeight]}]
    return $pad
}

# The trunk cell that drives a net
proc driver_name {net} {
    [[$net getFirstOutput] getInst] getName
}

# Trial sizes leave a cell where it stood; once chosen, it takes free sites again.
proc replace_fixed {name cell} {
    set inst [[ord::get_db_block] findInst $name]
    lassign [$inst getLocation] x y
    replace_cell $name $cell
    place_fixed $inst $x $y
}

# Root and branch heads
# The root stands beside the clk pin, which is level with the middle channel. It drives the
# riser to the north trunk, the head of the middle trunk through a match for the riser, and
# the strip's own branch, which splits three ways: to the divider's clock gate, to the
# candidate buffer's slot gates and to the other registers. SLVT buffers are free for the
# trunk alone, while it is built.
unset_dont_use [get_lib_cells BUFx*_ASAP7_75t_$trunk_vt]
set clk_net [[$block findBTerm clk] getNet]
set loads [$clk_net getITerms]
foreach iterm $loads {
    $iterm disconnect
}
set head_x [expr {$strip_right - [ord::microns_to_dbu 4.0]}]
set root [trunk_cell clock_root BUFx16f $clk_net [$core xMin] $middle_y]
set riser [trunk_cell clock_riser BUFx12f $root $head_x $middle_y]
set match [trunk_cell clock_middle_match BUFx12f $root $head_x [expr {$middle_y + 2 * $row_height}]]
set strip_x [expr {[$core xMin] + [ord::microns_to_dbu 2.0]}]
set strip [trunk_cell clock_strip BUFx12f $root $strip_x [expr {$middle_y - 2 * $row_height}]]
set free [trunk_cell clock_strip_free BUFx12f $strip $strip_x [expr {$middle_y - 4 * $row_height}]]
set gated [trunk_cell clock_strip_gates BUFx12f $strip $strip_x [expr {$middle_y - 6 * $row_height}]]
set divided [trunk_cell clock_strip_divider BUFx12f $strip $strip_x [expr {$middle_y - 8 * $row_height}]]

# Trunks
# Repeaters about every 130 um from the head in the strip to the farthest tap. Each tap
# hangs on the segment that passes above its tile's clk pin.
set taps {}
foreach {label tile} $order {
    set box [[$tile findITerm clk] getBBox]
    dict set taps $label [list $tile [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMax]]
}
set far [tcl::mathfunc::max {*}[lmap {label tap} $taps { lindex $tap 1 }]]
set segments [expr {int(ceil(double($far - $head_x) / [ord::microns_to_dbu 130.0]))}]
set wide_nets [list [$root getName] [$riser getName] [$match getName]]
foreach {trunk input y} [list north $riser $north_y middle $match $middle_y] {
    set net $input
    set starts {}
    set nets {}
    for {set i 0} {$i < $segments} {incr i} {
        set x [expr {$head_x + $i * ($far - $head_x) / $segments}]
        set net [trunk_cell clock_${trunk}_$i BUFx16f $net $x $y]
        lappend starts $x
        lappend nets $net
        lappend wide_nets [$net getName]
    }
    dict set segment_starts $trunk $starts
    dict set segment_nets $trunk $nets
}

# Taps
# One tap a tile, in the channel's first row above its clk pin, with a short drop to it.
foreach {label tap} $taps {
    lassign $tap tile x top
    set trunk [expr {[$tile getOrient] eq "R0" ? "north" : "middle"}]
    set starts [dict get $segment_starts $trunk]
    set i 0
    while {$i + 1 < [llength $starts] && [lindex $starts $i+1] <= $x} {
        incr i
    }
    set drop [trunk_cell clock_tap_$label BUFx6f [lindex [dict get $segment_nets $trunk] $i] $x [expr {$top + [ord::microns_to_dbu 1.08]}]]
    [$tile findITerm clk] connect $drop
}
foreach iterm $loads {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} continue
    if {![string match ICG* [[$inst getMaster] getName]]} {
        $iterm connect $free
    } elseif {[string match *aclk* [$inst getName]]} {
        $iterm connect $divided
    } else {
        $iterm connect $gated
    }
}
global_connect

# Wide wires
# The width table of M6 and M7 goes from 0.032 straight to 0.16 um, and the router writes a
# wire of any width between at the least width, so the trunk takes 0.16 um at twice the
# spacing. The estimates price a net by the first layer of its rule, so M6 and M7
# come first; the other layers keep their own width and spacing.
create_ndr -name clock_trunk -width {M6:M7 0.16 M1:M5 *1 M8:Pad *1} -spacing {M6:M7 *2 M1:M5 *1 M8:Pad *1}
foreach name $wide_nets {
    assign_ndr -ndr clock_trunk -net $name
}

# Balance
# Arrivals are timed on the placement's estimates, in which the wide trunk takes the rule
# into account. They fall short of the extracted ones by up to 7 ps at the far end, which
# the ECO stage trims once the layout is extracted.
set_propagated_clock [all_clocks]
proc tap_arrival {pin corner} {
    estimate_parasitics -placement
    clock_arrival $pin $corner
}

# Riser match
# The match is sized so that the far ends of both trunks arrive together, which leaves the
# near taps alone to pad.
set best {}
foreach cell {BUFx16f BUFx12f BUFx10 BUFx8 BUFx6f BUFx5 BUFx4 BUFx3 BUFx2} {
    replace_cell clock_middle_match ${cell}_ASAP7_75t_$trunk_vt
    estimate_parasitics -placement
    set north [tcl::mathfunc::max {*}[lmap tile $forward { clock_arrival [$tile getName]/clk ss }]]
    set middle [tcl::mathfunc::max {*}[lmap tile $return { clock_arrival [$tile getName]/clk ss }]]
    if {$best eq "" || abs($north - $middle) < [lindex $best 1]} {
        set best [list $cell [expr {abs($north - $middle)}]]
    }
}
replace_fixed clock_middle_match [lindex $best 0]_ASAP7_75t_$trunk_vt
puts "clock: riser match [lindex $best 0], far taps [format %.1f [lindex $best 1]] ps apart"

# Padding
# A branch is padded up to its targets ahead of its head cell: with whole SLVT buffers while
# it is short at the slow corner by more than half of one, then by the choice of the last
# cell, the last pad or the head, for the least miss at either corner. SLVT pads scale from
# corner to corner much as the SLVT trunk does. Pads are fixed in the rows beside their
# head; the commands in arrival give a branch's arrival at a corner.
proc pad_up {head arrival targets pad_choices head_choices} {
    set pads {}
    set step 0
    while {[llength $pads] < 16} {
        set before [{*}$arrival ss]
        set short [expr {[dict get $targets ss] - $before}]
        if {$short <= ($step ? $step / 2 : 5.0)} break
        lappend pads [[pad_before [[ord::get_db_block] findInst $head] BUFx2_ASAP7_75t_SL ${head}_pad[llength $pads]] getName]
        if {!$step} {
            set step [expr {[{*}$arrival ss] - $before}]
        }
    }
    if {[llength $pads]} {
        set last [lindex $pads end]
        set choices $pad_choices
    } else {
        set last $head
        set choices $head_choices
    }
    set best {}
    foreach choice $choices {
        replace_cell $last $choice
        set miss 0
        dict for {corner target} $targets {
            set miss [expr {max($miss, abs([{*}$arrival $corner] - $target))}]
        }
        if {$best eq "" || $miss < [lindex $best 1]} {
            set best [list $choice $miss]
        }
    }
    replace_fixed $last [lindex $best 0]
    return [llength $pads]
}
set pad_choices [concat {*}[lmap flavor {SL L R} { list BUFx2_ASAP7_75t_$flavor BUFx3_ASAP7_75t_$flavor BUFx4_ASAP7_75t_$flavor }]]

# Taps
# The latest tap at each corner is the target, the far ends being matched already.
set tap_targets [dict create]
foreach corner {ss ff} {
    dict set tap_targets $corner [tcl::mathfunc::max {*}[lmap {label tile} $order { tap_arrival [$tile getName]/clk $corner }]]
}
set tap_choices [lmap size {BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f} { set size ${size}_ASAP7_75t_$trunk_vt }]
foreach {label tile} $order {
    set pin [$tile getName]/clk
    set count [pad_up clock_tap_$label [list tap_arrival $pin] $tap_targets $pad_choices $tap_choices]
    puts "clock: $label [format %.1f [tap_arrival $pin ss]] ps at ss, [format %.1f [tap_arrival $pin ff]] at ff, $count pads"
}

# Legal places
# Plain cells under the trunk's fixed cells move aside.
global_connect
detailed_placement
check_placement

# Strip tree
# The tree is built on the strip's three branches and behind every clock gate, the
# divider's gate clocking the AXI registers. The builder does not balance gated branches
# against free ones, so the branches are built apart and padded to one arrival. The skew
# bound keeps the port registers within 30 ps of the mean arrival.
set strip_nets [list [$free getName] [$gated getName] [$divided getName]]
set branch_pins [dict create [driver_name $free] [concat {*}[lmap iterm [$free getITerms] {
    if {![$iterm isInputSignal]} continue
    list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] clk
}]]]
foreach head [list $gated $divided] clock {clk aclk} {
    set pins {}
    foreach iterm [$head getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [get_nets -of_objects [get_pins [[$iterm getInst] getName]/GCLK]]
        lappend strip_nets [get_full_name $net]
        foreach pin [get_pins -of_objects $net -filter "direction == input"] {
            lappend pins [get_full_name $pin] $clock
        }
    }
    dict set branch_pins [driver_name $head] $pins
}
estimate_parasitics -placement
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set ::clock_skew_bound 25
clock_tree_synthesis -clk_nets $strip_nets -root_buf BUFx16f_ASAP7_75t_L -buf_list $clock_buffers
report_cts -out_file $build/clock.tree.rpt

# Strip delay
# The strip's registers are clocked at the mean arrival of the tiles' registers, the taps
# plus the tile's own insertion from its view. The quicker branches of the strip are padded
# to the slowest first, and then their common head to the tiles, so that most of the delay
# is shared: paths between the branches then lose little to the derates.
proc tile_mean {corner} {
    set times [lmap {label tile} [tile_order] {
        set pin [$tile getName]/clk
        lassign [tile_insertion $corner [clock_slew $pin $corner]] inner_min inner_max
        expr {[clock_arrival $pin $corner] + ($inner_min + $inner_max) / 2}
    }]
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}
proc branch_mean {pins corner} {
    estimate_parasitics -placement
    set times [lmap {pin clock} $pins { clock_arrival $pin $corner $clock }]
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}
set head_choices [lmap size {BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f} { set size ${size}_ASAP7_75t_$trunk_vt }]
set slowest {}
dict for {head pins} $branch_pins {
    set mean [branch_mean $pins ss]
    if {$slowest eq "" || $mean > [lindex $slowest 1]} {
        set slowest [list $head $mean]
    }
}
set targets [dict create]
foreach corner {ss ff} {
    dict set targets $corner [branch_mean [dict get $branch_pins [lindex $slowest 0]] $corner]
}
dict for {head pins} $branch_pins {
    if {$head eq [lindex $slowest 0]} continue
    set count [pad_up $head [list branch_mean $pins] $targets $pad_choices $head_choices]
    puts "clock: $head padded to [lindex $slowest 0] by $count buffers"
}
foreach corner {ss ff} {
    dict set targets $corner [tile_mean $corner]
}
set all_pins [concat {*}[dict values $branch_pins]]
set count [pad_up [driver_name $strip] [list branch_mean $all_pins] $targets $pad_choices $head_choices]
dict for {head pins} $branch_pins {
    puts "clock: $head [format %.1f [branch_mean $pins ss]] ps at ss against [format %.1f [dict get $targets ss]]"
}
puts "clock: [driver_name $strip] padded by $count buffers"

# The trunk is kept out of every later step, its cells and its nets down to the strip's
# three branches, which belong to the tree.
set trunk_cells [lmap inst [$block getInsts] { if {[string match clock_* [$inst getName]]} { $inst getName } else continue }]
set trunk_nets [lmap name $trunk_cells {
    set net [[[$block findInst $name] findITerm Y] getNet]
    if {$net in [list $free $gated $divided]} continue
    $net getName
}]
set_dont_touch $trunk_cells
set_dont_touch $trunk_nets
set_dont_use [get_lib_cells BUFx*_ASAP7_75t_$trunk_vt]
global_connect
detailed_placement

# Port budgets on the tree
set ::clock_tree_built 1
read_sdc $sdc
estimate_parasitics -placement
foreach corner {ss ff} {
    report_clock_latency -scenes $corner
    report_clock_skew -scenes $corner
}

# Repair
# Setup is repaired at the slow corner and hold at the fast one, both loaded; hold keeps 5 ps
# in hand, as in the tile. The trunk is left as it is. Hold takes more buffers than repair
# allows by default, for two reasons. Every input port is timed against the register at the
# mean arrival, some 330 ps into the tree, with its early derate, and its own register with
# the late one, which asks some 70 ps of each input path at the slow corner. And the chains
# hop between the candidate buffer's twelve gated branches QN to SI.
foreach corner {ss ff} {
    report_checks -path_delay min_max -scenes $corner -format slack_only
}
set hold_margin 5
set cells [llength [$block getInsts]]
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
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
report_clock_trunk {ss ff} $build/clock.taps.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $build/clock.paths.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} > $build/clock.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/clock.limits.rpt
save_stage clock
