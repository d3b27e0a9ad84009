# Targets of the top's layout that sign-off and the floorplan check leave out
source scripts/checks_lib.tcl

set slvt_limit 0.25

read_cell_lefs
read_lef [input_file CHECK_TILE_LEF]
read_def [input_file CHECK_TOP_DEF]
set block [ord::get_db_block]
proc um {value} { ord::dbu_to_microns $value }

# Tiles in chain order
# T0 is the tile whose in_first no tile drives, and each next tile reads the one before.
set tiles [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "dms_tile"} continue
    set inst
}]
if {[llength $tiles] != 12} {
    error "the top holds [llength $tiles] tiles, not 12"
}
set reader {}
set driven {}
foreach tile $tiles {
    dict set reader [[$tile findITerm in_first] getNet] $tile
    lappend driven [[$tile findITerm out_first] getNet]
}
set chain [lmap tile $tiles {
    if {[[$tile findITerm in_first] getNet] in $driven} continue
    set tile
}]
while {[llength $chain] && [dict exists $reader [[[lindex $chain end] findITerm out_first] getNet]]} {
    lappend chain [dict get $reader [[[lindex $chain end] findITerm out_first] getNet]]
}
if {[llength $chain] != 12} {
    error "the tile chain holds [llength $chain] tiles, not 12"
}

# Rows
# T0 to T5 form one row and T6 to T11 the other, each in chain order along it. Their
# channels and pitch are the floorplan check's.
set rows [list [lrange $chain 0 5] [lrange $chain 6 11]]

# Chain pins
# Neighbours in a row face each other, so that a straight wire joins each output to the
# next tile's input: the two shapes must share layer and height and lie on the facing
# edges. Every chain pin of every tile must also lie on one of the top's M4 tracks.
set tech [ord::get_db_tech]
set m4 [$tech findLayer M4]
set tracks [[$block findTrackGrid $m4] getGridY]
set track_set [dict create {*}[concat {*}[lmap y $tracks { list $y 1 }]]]
proc pin_layer {iterm} {
    set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    [$shape getTechLayer] getName
}

set off_track {}
set mismatched {}
set joined 0
foreach row $rows {
    foreach from [lrange $row 0 end-1] to [lrange $row 1 end] {
        set from_box [$from getBBox]
        set to_box [$to getBBox]
        set tile_gap [expr {max([$to_box xMin] - [$from_box xMax], [$from_box xMin] - [$to_box xMax])}]
        foreach iterm [$from getITerms] {
            set name [[$iterm getMTerm] getName]
            if {![regsub {^out_} $name in_ twin] && ![regsub {^scan_out} $name scan_in twin]} continue
            set out_box [$iterm getBBox]
            set in_iterm [$to findITerm $twin]
            set in_box [$in_iterm getBBox]
            set pin_gap [expr {max([$in_box xMin] - [$out_box xMax], [$out_box xMin] - [$in_box xMax])}]
            incr joined
            if {[pin_layer $iterm] ne [pin_layer $in_iterm] || [$out_box yMin] != [$in_box yMin] || [$out_box yMax] != [$in_box yMax]
                || $pin_gap != $tile_gap} {
                lappend mismatched "[$from getName]/$name"
            }
        }
    }
}
foreach tile $chain {
    foreach iterm [$tile getITerms] {
        if {![regexp {^(in_|out_|scan_in|scan_out)} [[$iterm getMTerm] getName]]} continue
        set box [$iterm getBBox]
        if {![dict exists $track_set [expr {([$box yMin] + [$box yMax]) / 2}]]} {
            lappend off_track "[$tile getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $mismatched]} {
    fail "chain pins: [llength $mismatched] of $joined outputs miss the next tile's input, first [lindex $mismatched 0]"
} else {
    pass "chain pins: $joined outputs line up with the next tile's inputs in both rows"
}
if {[llength $off_track]} {
    fail "chain pins: [llength $off_track] tile pins off the top's M4 tracks, first [lindex $off_track 0]"
} else {
    pass "chain pins: every tile's chain pins on the top's M4 tracks"
}

# Thresholds of the top's own cells
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
set line [format "SLVT %d of %d cells, %.1f%% (limit %.0f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}] [expr {100 * $slvt_limit}]]
if {$slvt > $slvt_limit * $cells} { fail $line } else { pass $line }

finish "targets of dms_top"
