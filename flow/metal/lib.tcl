# Helpers of the changes in metal alone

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

# The base as released: the digest of every instance of the database as read, against the
# committed one. A changed base stops the stage before any edit.
proc check_base {level digest {name start}} {
    global build
    write_def $build/$name.def
    if {[catch {exec python3 scripts/base_digest.py check --level $level $build/$name.def $digest 2>@1} result]} {
        puts $result
        error "metal: the start of $level is not the released base"
    }
    puts $result
}

# A pin of a named cell, checked to be on the net that the change expects
proc expect_pin {name terminal net_name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "metal: no cell $name" }
    set iterm [$inst findITerm $terminal]
    if {$iterm eq "NULL"} { error "metal: $name has no pin $terminal" }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne $net_name} {
        error "metal: $name/$terminal is not on $net_name"
    }
    return $iterm
}

# The unused spares of a kind, nearest first to the middle of a set of cells
proc nearest_spares {kind cells {taken {}}} {
    set block [ord::get_db_block]
    set x 0
    set y 0
    foreach cell $cells {
        lassign [inst_center $cell] cx cy
        incr x $cx
        incr y $cy
    }
    set x [expr {$x / [llength $cells]}]
    set y [expr {$y / [llength $cells]}]
    set found {}
    foreach inst [$block getInsts] {
        if {![string match "spare_g*_${kind}_*" [$inst getName]]} continue
        if {[$inst getName] in $taken || ![spare_is_unused $inst]} continue
        lassign [inst_center $inst] sx sy
        lappend found [list [ord::dbu_to_microns [expr {abs($sx - $x) + abs($sy - $y)}]] $inst]
    }
    lmap entry [lsort -real -index 0 $found] { lindex $entry 1 }
}

# Takes the nearest unused spare of a kind for the change, noting it in ::taken
proc take {kind cells} {
    set spare [lindex [nearest_spares $kind $cells $::taken] 0]
    if {$spare eq ""} { error "metal: no unused $kind spare is left" }
    lappend ::taken [$spare getName]
    return $spare
}

# Worst hold slack at FF into a pin
proc hold_slack_ff {pin} {
    set worst ""
    foreach end [find_timing_paths -path_delay min -to [get_pins $pin] -scenes ff] {
        set slack [sta::time_sta_ui [$end slack]]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    if {$worst eq ""} { error "metal: no hold check at $pin" }
    return $worst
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

# Takes the wires off every net that the edits touched, so that the incremental global route
# and the detailed router lay them again. Cells, fill and the other wires stay.
proc reroute_touched {} {
    global signal_layers build
    set block [ord::get_db_block]
    set ::touched [lsort -unique $::touched]
    set rerouted 0
    foreach name $::touched {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr rerouted
        }
    }
    global_route -end_incremental
    lassign [split $signal_layers -] bottom_layer top_layer
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -output_drc $build/metal.drc.rpt
    puts "metal: [llength $::touched] nets touched, $rerouted of them with wires taken off: [join $::touched {, }]"
}
