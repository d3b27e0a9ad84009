# Pin placement on routing tracks

# Track positions of a layer across the die, in microns, along x for vertical layers and y for horizontal ones.
proc track_positions {layer} {
    set block [ord::get_db_block]
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set grid [$block findTrackGrid $tech_layer]
    if {[$tech_layer getDirection] eq "HORIZONTAL"} {
        set coords [$grid getGridY]
    } else {
        set coords [$grid getGridX]
    }
    lmap coord $coords { ord::dbu_to_microns $coord }
}

# Supply shapes on a layer, as {low high} spans across its direction, widened by a spacing.
proc supply_spans {layer spacing} {
    set spans {}
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
                if {[$box getDX] < [$box getDY]} {
                    lappend spans [list [expr {[ord::dbu_to_microns [$box xMin]] - $spacing}] \
                                        [expr {[ord::dbu_to_microns [$box xMax]] + $spacing}]]
                } else {
                    lappend spans [list [expr {[ord::dbu_to_microns [$box yMin]] - $spacing}] \
                                        [expr {[ord::dbu_to_microns [$box yMax]] + $spacing}]]
                }
            }
        }
    }
    return $spans
}

# The track nearest to a position that no supply shape covers.
proc free_track {tracks spans position} {
    set best {}
    foreach track $tracks {
        set covered 0
        foreach span $spans {
            if {$track >= [lindex $span 0] && $track <= [lindex $span 1]} { set covered 1; break }
        }
        if {$covered} continue
        if {$best eq "" || abs($track - $position) < abs($best - $position)} { set best $track }
    }
    return $best
}

# Ports spread evenly between two positions along one edge, each on its own free track.
# Returns the positions used, so that a facing edge can repeat them.
proc spread_positions {layer count from to {spacing 0.1}} {
    set tracks [track_positions $layer]
    set spans [supply_spans $layer $spacing]
    set step [expr {$count > 1 ? ($to - $from) / double($count - 1) : 0.0}]
    set used {}
    for {set i 0} {$i < $count} {incr i} {
        set track [free_track $tracks $spans [expr {$from + $i * $step}]]
        if {$track in $used} { error "pins: no free $layer track near [expr {$from + $i * $step}]" }
        lappend used $track
    }
    return $used
}

proc place_edge_pins {edge layer ports positions} {
    set die [[ord::get_db_block] getDieArea]
    foreach port $ports position $positions {
        switch $edge {
            west  { set location [list [ord::dbu_to_microns [$die xMin]] $position] }
            east  { set location [list [ord::dbu_to_microns [$die xMax]] $position] }
            south { set location [list $position [ord::dbu_to_microns [$die yMin]]] }
            north { set location [list $position [ord::dbu_to_microns [$die yMax]]] }
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    }
}

# A port's bits, most significant first: the port itself if it is a single bit.
proc port_bits {name} {
    set bits [get_ports -quiet $name]
    if {[llength $bits] == 0} {
        set bits [get_ports $name\[*\]]
    }
    set names [lmap bit $bits { get_full_name $bit }]
    lsort -command compare_bits $names
}

proc compare_bits {a b} {
    if {![regexp {\[(\d+)\]$} $a -> index_a] || ![regexp {\[(\d+)\]$} $b -> index_b]} {
        return [string compare $a $b]
    }
    expr {$index_b - $index_a}
}
