# Targets of the routed tile that sign-off and the floorplan check leave out
source scripts/checks_lib.tcl

set utilization_limit 0.58
set slvt_limit 0.25

read_cell_lefs
read_lef [input_file CHECK_TILE_LEF]
read_def [input_file CHECK_TILE_DEF]
set block [ord::get_db_block]
proc um {value} { ord::dbu_to_microns $value }

# Utilization
# Cells and taps against the core, with the fillers left out. The floorplan check holds the
# same limit on the placed tile, before the tree and repair add their cells.
set core [$block getCoreArea]
set die [$block getDieArea]
set cell_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {$type eq "CORE_SPACER"} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    if {$type eq "CORE_WELLTAP"} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
set utilization [expr {$cell_area / (double([$core dx]) * [$core dy])}]
set line [format "utilization %.1f%% (limit %.0f%%)" [expr {100 * $utilization}] [expr {100 * $utilization_limit}]]
if {$utilization > $utilization_limit} { fail $line } else { pass $line }

# Thresholds
set line [format "SLVT %d of %d cells, %.1f%% (limit %.0f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}] [expr {100 * $slvt_limit}]]
if {$slvt > $slvt_limit * $cells} { fail $line } else { pass $line }

# The view's outline and chain pins
# The top places the tile by its LEF, so the view must have the routed die's size, and each
# chain output must sit on the layer and at the offset of its input, on the facing edge.
set view [[ord::get_db] findMaster dms_tile]
if {$view eq "NULL"} {
    error "the LEF view holds no dms_tile"
}
if {[$view getWidth] != [$die dx] || [$view getHeight] != [$die dy]} {
    fail [format "view: %.3f x %.3f um, the routed die %.3f x %.3f um" \
        [um [$view getWidth]] [um [$view getHeight]] [um [$die dx]] [um [$die dy]]]
} else {
    pass [format "view: %.3f x %.3f um, as the routed die" [um [$view getWidth]] [um [$view getHeight]]]
}

proc pin_shape {master name} {
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
        return {}
    }
    set boxes [concat {*}[lmap mpin [$mterm getMPins] { $mpin getGeometry }]]
    if {[llength $boxes] != 1} {
        error "view: $name has [llength $boxes] shapes"
    }
    set box [lindex $boxes 0]
    list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

set pairs 0
set bad 0
foreach mterm [$view getMTerms] {
    set name [$mterm getName]
    if {![regsub {^in_} $name out_ twin] && ![regsub {^scan_in} $name scan_out twin]} continue
    incr pairs
    lassign [pin_shape $view $name] layer x0 y0 x1 y1
    set other [pin_shape $view $twin]
    if {![llength $other]} {
        fail "view: $name has no twin $twin"
        incr bad
        continue
    }
    lassign $other twin_layer tx0 ty0 tx1 ty1
    set problems {}
    if {$layer ne "M4" || $twin_layer ne "M4"} {
        lappend problems "$name on $layer, $twin on $twin_layer, not both on M4"
    }
    if {$x0 != 0} {
        lappend problems "$name is not on the west edge"
    }
    if {$tx1 != [$view getWidth]} {
        lappend problems "$twin is not on the east edge"
    }
    if {$y0 != $ty0 || $y1 != $ty1} {
        lappend problems [format "%s at %.3f um, %s at %.3f um" $name [um [expr {($y0 + $y1) / 2}]] $twin [um [expr {($ty0 + $ty1) / 2}]]]
    }
    if {[llength $problems]} {
        fail "view: [join $problems {, }]"
        incr bad
    }
}
if {!$pairs} {
    fail "view: no chain pins"
} elseif {!$bad} {
    pass "view: $pairs chain outputs on M4 at the offsets of their inputs, west in and east out"
}

finish "targets of dms_tile"
