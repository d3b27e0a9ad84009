# Floorplan and scan check of a placed block and its flow settings; BLOCK and DEF name them.

set block_name $::env(BLOCK)
set def $::env(DEF)

# Targets
set targets {
    dms_tile {
        utilization_max 0.58
        aspect 1.25
        aspect_tolerance 0.03
        row_group 8
        west {in_* scan_in*}
        east {out_* scan_out*}
        north {clk rst_n scan_en tile_index*}
        edge_layer M4
        north_layer M5
        chains 4
        chain_balance 0.05
        chain_backstep 0.2
    }
    dms_top {
        die_max {630 165}
        strip_width 24
        tile dms_tile
        tile_lef build/dms_tile_views/dms_tile.lef
        columns 6
        channel_max 12
        row_pitch_step 2.16
        west {*}
        east {}
        north {}
        edge_layer M4
        chains 4
        chain_balance 0.05
    }
}
set target [dict get $targets $block_name]

set failures 0
proc fail {text} {
    global failures
    puts "FAIL $text"
    incr failures
}
proc pass {text} {
    puts "pass $text"
}

# Flow settings
proc setting {file name} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    if {![regexp -line "^set $name (.*)$" $text -> value]} {
        error "no setting $name in $file"
    }
    return [string trim $value]
}
set setup flow/$block_name/setup.tcl
set limits signoff/$block_name.limits.toml
set handle [open $limits]
set limits_text [read $handle]
close $handle
regexp -line {^top_layer = "(\w+)"} $limits_text -> top_layer
regexp -line {^top_supply_layer = "(\w+)"} $limits_text -> top_supply_layer

set signal_layers [setting $setup signal_layers]
set clock_layers [setting $setup clock_layers]
foreach {kind range} [list signal $signal_layers clock $clock_layers] {
    set highest [lindex [split $range -] 1]
    if {$highest ne $top_layer} {
        fail "routing: $kind layers $range end on $highest, not on the top layer $top_layer"
    } else {
        pass "routing: $kind layers $range"
    }
}
set supply_layer [setting $setup supply_pin_layer]
if {$supply_layer ne $top_supply_layer} {
    fail "routing: supply pins on $supply_layer, not on $top_supply_layer"
}
set chain_setting [setting $setup scan_chains]
if {$chain_setting != [dict get $target chains]} {
    fail "scan: the flow builds $chain_setting chains, not [dict get $target chains]"
}

# Design
set kit $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $kit/asap7_tech_1x_201209.lef
read_lef $kit/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $kit/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $kit/asap7sc7p5t_28_SL_1x_220121a.lef
if {[dict exists $target tile_lef]} {
    read_lef [dict get $target tile_lef]
}
read_def $def
set block [ord::get_db_block]
set tech [ord::get_db_tech]
proc um {value} { ord::dbu_to_microns $value }

# Outline
set core [$block getCoreArea]
set die [$block getDieArea]
if {[dict exists $target aspect]} {
    set aspect [expr {double([$core dx]) / [$core dy]}]
    if {abs($aspect - [dict get $target aspect]) > [dict get $target aspect_tolerance]} {
        fail "outline: core aspect [format %.3f $aspect], not [dict get $target aspect]"
    } else {
        pass "outline: core [format %.2f [um [$core dx]]] x [format %.2f [um [$core dy]]] um, aspect [format %.3f $aspect]"
    }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
if {[dict exists $target row_group]} {
    set die_rows [expr {double([$die dy]) / $row_height}]
    if {fmod($die_rows, [dict get $target row_group]) != 0} {
        fail "outline: die height of [format %.2f $die_rows] rows is no multiple of [dict get $target row_group]"
    }
}

# Tiles, strip and channels
# Two rows of tiles: the forward row on top, upright, the return row below it, mirrored
# about the vertical axis. The strip is the core west of the tiles. Channels lie between
# neighbours in a row, between the rows, north of the forward row and east of both.
if {[dict exists $target tile]} {
    lassign [dict get $target die_max] die_width_max die_height_max
    if {[um [$die dx]] > $die_width_max || [um [$die dy]] > $die_height_max} {
        fail "outline: die [um [$die dx]] x [um [$die dy]] um, over $die_width_max x $die_height_max"
    } else {
        pass "outline: die [um [$die dx]] x [um [$die dy]] um"
    }
    set tiles [lmap inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne [dict get $target tile]} continue
        set inst
    }]
    set top_y [tcl::mathfunc::max {*}[lmap tile $tiles { [$tile getBBox] yMin }]]
    set forward {}
    set return {}
    foreach tile [lsort -command {apply {{a b} { expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]} }}} $tiles] {
        if {[[$tile getBBox] yMin] == $top_y} { lappend forward $tile } else { lappend return $tile }
    }
    set columns [dict get $target columns]
    if {[llength $forward] != $columns || [llength $return] != $columns} {
        fail "tiles: [llength $forward] in the forward row and [llength $return] in the return row, not $columns each"
    }
    set bad_tiles 0
    foreach row [list $forward $return] orientation {R0 MY} {
        foreach tile $row {
            if {[$tile getOrient] ne $orientation} {
                fail "tiles: [$tile getName] is [$tile getOrient], not $orientation in its row"
                incr bad_tiles
            }
            if {[[$tile getBBox] yMin] != [[[lindex $row 0] getBBox] yMin]} {
                fail "tiles: [$tile getName] is off its row"
                incr bad_tiles
            }
        }
    }
    if {!$bad_tiles} { pass "tiles: two rows of $columns, forward R0 and return MY" }

    set channel_max [ord::microns_to_dbu [dict get $target channel_max]]
    set channels {}
    foreach row [list $forward $return] {
        foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
            lappend channels [list "between [$west getName] and [$east getName]" [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
        }
        lappend channels [list "east of [[lindex $row end] getName]" [expr {[$core xMax] - [[[lindex $row end] getBBox] xMax]}]]
    }
    set return_top [[[lindex $return 0] getBBox] yMax]
    set forward_top [[[lindex $forward 0] getBBox] yMax]
    lappend channels [list "between the rows" [expr {$top_y - $return_top}]]
    lappend channels [list "north of the forward row" [expr {[$core yMax] - $forward_top}]]
    set widest 0
    foreach channel $channels {
        lassign $channel where width
        if {$width > $channel_max || $width < 0} {
            fail "channels: [um $width] um $where, over [um $channel_max] um"
        }
        set widest [expr {max($widest, $width)}]
    }
    if {$widest <= $channel_max} { pass "channels: at most [um $widest] um" }

    set pitch [expr {$top_y - [[[lindex $return 0] getBBox] yMin]}]
    set step [ord::microns_to_dbu [dict get $target row_pitch_step]]
    if {$pitch % $step} {
        fail "outline: row pitch [um $pitch] um is no multiple of [um $step] um"
    } else {
        pass "outline: row pitch [um $pitch] um, [expr {$pitch / $step}] x [um $step] um"
    }

    set strip [expr {[tcl::mathfunc::min {*}[lmap tile $tiles { [$tile getBBox] xMin }]] - [$core xMin]}]
    set strip_width [ord::microns_to_dbu [dict get $target strip_width]]
    set strip_grid [ord::microns_to_dbu 0.432]
    if {$strip < $strip_width || $strip >= $strip_width + $strip_grid} {
        fail "outline: strip [um $strip] um wide, not [dict get $target strip_width] um on the 0.432 um grid"
    } else {
        pass "outline: strip [um $strip] um wide"
    }
}

# Utilization and keep-outs
set cell_area 0
set outside 0
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    if {![$inst isPlaced]} {
        incr unplaced
        continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        incr outside
    }
}
set utilization [expr {$cell_area / ([$core dx] * double([$core dy]))}]
if {[dict exists $target utilization_max]} {
    if {$utilization > [dict get $target utilization_max]} {
        fail "utilization: [format %.1f [expr {100 * $utilization}]]% over [format %.0f [expr {100 * [dict get $target utilization_max]}]]%"
    } else {
        pass "utilization: [format %.1f [expr {100 * $utilization}]]%"
    }
}
if {$unplaced} { fail "placement: $unplaced cells unplaced" }
if {$outside} { fail "keep-outs: $outside cells outside the core" } else { pass "keep-outs: every cell inside the core" }
foreach blockage [$block getBlockages] {
    fail "keep-outs: a placement blockage that the floorplan does not plan"
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getOrient] ni {R0 MX MY R180}} {
        fail "macros: [$inst getName] is turned ([$inst getOrient])"
    }
}

# Pins
proc pin_shape {bterm} {
    set pin [lindex [$bterm getBPins] 0]
    if {$pin eq ""} { return {} }
    set box [lindex [$pin getBoxes] 0]
    list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
proc edge_of {shape die} {
    lassign $shape layer x0 y0 x1 y1
    if {$x0 == [$die xMin]} { return west }
    if {$x1 == [$die xMax]} { return east }
    if {$y1 == [$die yMax]} { return north }
    if {$y0 == [$die yMin]} { return south }
    return inside
}
set edges {west east north}
set bad_pins 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getName] ne $top_supply_layer} {
                    fail "pins: supply $name has a shape on [[$box getTechLayer] getName]"
                    incr bad_pins
                }
            }
        }
        continue
    }
    set shape [pin_shape $bterm]
    if {$shape eq ""} { fail "pins: $name is not placed"; incr bad_pins; continue }
    set side ""
    foreach edge $edges {
        foreach pattern [dict get $target $edge] {
            if {[string match $pattern $name]} { set side $edge }
        }
    }
    set layer [dict get $target [expr {$side eq "north" ? "north_layer" : "edge_layer"}]]
    if {$side eq ""} { fail "pins: $name has no planned edge"; incr bad_pins; continue }
    if {[edge_of $shape $die] ne $side} { fail "pins: $name is on the [edge_of $shape $die] edge, not $side"; incr bad_pins }
    if {[lindex $shape 0] ne $layer} { fail "pins: $name is on [lindex $shape 0], not $layer"; incr bad_pins }
}
foreach bterm [$block getBTerms] {
    if {![llength [dict get $target east]]} break
    set name [$bterm getName]
    if {![regsub {^in_} $name out_ twin] && ![regsub {^scan_in} $name scan_out twin]} continue
    set other [$block findBTerm $twin]
    if {$other eq "NULL"} { fail "pins: $name has no twin $twin"; incr bad_pins; continue }
    lassign [pin_shape $bterm] layer x0 y0 x1 y1
    lassign [pin_shape $other] other_layer ox0 oy0 ox1 oy1
    if {$layer ne $other_layer || $y0 != $oy0 || $y1 != $oy1} {
        fail "pins: $twin is at [um $oy0] on $other_layer, $name at [um $y0] on $layer"
        incr bad_pins
    }
}
if {!$bad_pins} {
    set judged [expr {[llength [dict get $target east]] ? "sides, layers and matched offsets" : "sides and layers"}]
    pass "pins: $judged of [llength [$block getBTerms]] ports"
}

# Routing layers
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set high_wires 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
        set layer [$shape getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} { incr high_wires }
    }
}
if {$high_wires} { fail "routing: $high_wires wire shapes above $top_layer" } else { pass "routing: no wire above $top_layer" }

# Scan chains
# Unused spare flops, told by their connections (inputs tied, output open), belong on no
# chain. A spare flop that a later change uses is held to the chains like any other.
source [file join [file dirname [info script]] spare_lib.tcl]
proc chain_flops {block} {
    global unused_spare_flops
    set unused_spare_flops 0
    lmap inst [$block getInsts] {
        if {![scan_flop $inst]} continue
        if {[unused_cell $inst]} { incr unused_spare_flops; continue }
        set inst
    }
}
proc unused_note {} {
    if {!$::unused_spare_flops} { return "" }
    return ", $::unused_spare_flops unused spare flops left out"
}
set flops [chain_flops $block]
set plain [lmap flop $flops { if {[$flop findITerm SI] eq "NULL"} { $flop getName } else continue }]
if {[llength $plain]} { fail "scan: [llength $plain] flops without scan input, first [lindex $plain 0]" }
# The scan inputs, ports and block pins that a net reaches, through the buffers and
# inverters that repair may have put in.
proc scan_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock]} {
            if {[string match scan_in* [[$iterm getMTerm] getName]]} { lappend found $iterm }
        } elseif {[[$iterm getMTerm] getName] eq "SI"} {
            lappend found $inst
        } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[scan_loads [$output getNet]]
                }
            }
        }
    }
    foreach bterm [$net getBTerms] { lappend found $bterm }
    return $found
}

# The top's chains run from scan_in into T0, through the tiles in chain order, T0 to T5 west
# to east and T6 to T11 east to west, and from T11 through the strip's flops to scan_out.
proc chain_step {net} {
    set loads [scan_loads $net]
    set flops [lmap load $loads { if {[string match *dbInst* $load]} { set load } else continue }]
    set pins [lmap load $loads { if {[string match *dbITerm* $load]} { set load } else continue }]
    list $flops $pins [lmap load $loads { if {[string match *dbBTerm* $load]} { set load } else continue }]
}
proc pin_names {pins ports} {
    concat [lmap pin $pins { set pin "[[$pin getInst] getName]/[[$pin getMTerm] getName]" }] [lmap port $ports { $port getName }]
}
if {[dict exists $target tile]} {
    set seen {}
    set lengths {}
    set order [concat $forward [lreverse $return]]
    for {set chain 0} {$chain < [dict get $target chains]} {incr chain} {
        lassign [chain_step [[$block findBTerm scan_in\[$chain\]] getNet]] flops pins ports
        set expected "[[lindex $order 0] getName]/scan_in\[$chain\]"
        if {[llength $flops] || [pin_names $pins {}] ne [list $expected]} {
            fail "scan: scan_in\[$chain\] reaches {[pin_names $pins {}]} and [llength $flops] flops, not $expected alone"
            lappend lengths 0
            continue
        }
        foreach tile [lrange $order 0 end-1] next [lrange $order 1 end] {
            lassign [chain_step [[$tile findITerm scan_out\[$chain\]] getNet]] flops pins ports
            set expected "[$next getName]/scan_in\[$chain\]"
            if {[llength $flops] || [pin_names $pins $ports] ne [list $expected]} {
                fail "scan: chain $chain goes from [$tile getName] to {[pin_names $pins $ports]}, not to $expected"
            }
        }
        set net [[[lindex $order end] findITerm scan_out\[$chain\]] getNet]
        set length 0
        while 1 {
            lassign [chain_step $net] flops pins ports
            if {[llength $flops] != 1 || [llength $pins]} break
            set flop [lindex $flops 0]
            if {[dict exists $seen [$flop getName]]} { fail "scan: [$flop getName] is on two chains"; break }
            dict set seen [$flop getName] $chain
            incr length
            set net [[$flop findITerm QN] getNet]
        }
        lappend lengths $length
        if {[llength $flops] || [llength $pins] || "scan_out\[$chain\]" ni [pin_names {} $ports]} {
            fail "scan: chain $chain leaves the strip after $length flops into {[pin_names $pins $ports]} and [llength $flops] flops, not into scan_out\[$chain\]"
        }
    }
    set flops [chain_flops $block]
    set on_chains [dict size $seen]
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    if {$on_chains != [llength $flops]} {
        fail "scan: [expr {[llength $flops] - $on_chains}] strip flops on no chain"
    } elseif {$longest - $shortest > max(1, [dict get $target chain_balance] * $longest)} {
        fail "scan: chains of $lengths strip flops are out of balance"
    } else {
        pass "scan: chains of $lengths strip flops after all [llength $order] tiles, from scan_in to scan_out[unused_note]"
    }
} else {
    set seen {}
    set lengths {}
    set backsteps {}
    for {set chain 0} {$chain < [dict get $target chains]} {incr chain} {
        set net [[$block findBTerm scan_in\[$chain\]] getNet]
        set end [$block findBTerm scan_out\[$chain\]]
        set length 0
        set previous_x -1
        set westward 0
        while 1 {
            set loads [scan_loads $net]
            set next [lmap load $loads { if {[string match *dbInst* $load]} { set load } else continue }]
            if {[llength $next] != 1} { break }
            set flop [lindex $next 0]
            if {[dict exists $seen [$flop getName]]} { fail "scan: [$flop getName] is on two chains"; break }
            dict set seen [$flop getName] $chain
            incr length
            lassign [$flop getLocation] x y
            if {$previous_x >= 0 && $previous_x - $x > $westward} { set westward [expr {$previous_x - $x}] }
            set previous_x $x
            set net [[$flop findITerm QN] getNet]
        }
        if {[llength $next] > 1} { fail "scan: chain $chain forks after $length flops" }
        if {[lsearch $loads $end] < 0} {
            fail "scan: chain $chain does not reach scan_out\[$chain\] after $length flops"
        }
        if {$westward > [dict get $target chain_backstep] * [$core dx]} {
            fail "scan: chain $chain steps back west by [format %.1f [um $westward]] um"
        }
        lappend lengths $length
        lappend backsteps [format %.1f [um $westward]]
    }
    set on_chains [dict size $seen]
    if {$on_chains != [llength $flops]} { fail "scan: [expr {[llength $flops] - $on_chains}] flops on no chain" }
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    if {$longest - $shortest > max(1, [dict get $target chain_balance] * $longest)} {
        fail "scan: chains of $lengths flops are out of balance"
    } elseif {$on_chains == [llength $flops]} {
        pass "scan: chains of $lengths flops, every flop on one[unused_note], steps back west at most $backsteps um"
    }
}

if {$failures} {
    puts "check_floorplan: $failures failures"
    exit 1
}
puts "check_floorplan: pass"
