# Spare-cell base, the top: read after the released flow/dms_top/setup.tcl
# Constraints, outline, rows, channels, pins, rails, the trunk and scan are the recovered
# top's.

set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/dms_top_spare"}]
set views [expr {[info exists ::env(TILE_VIEWS)] ? $::env(TILE_VIEWS) : "build/dms_tile_spare_views"}]
source flow/spare/insert.tcl

# 16 groups in two columns of eight down the control strip, which runs from the core's west
# edge to the first column of tiles: pitches of about 12.1 by 18.4 um, so that every point of
# the strip is within about 15.2 um (Manhattan) of a grid point. No group stands in the
# channels between tiles. Groups are numbered from the south-west corner, west to east and
# then north.
set spare_columns 2
set spare_rows 8
set spare_groups [expr {$spare_columns * $spare_rows}]

proc spare_points {} {
    global spare_columns spare_rows
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set strip_right [$core xMax]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set strip_right [expr {min($strip_right, [[$inst getBBox] xMin])}]
        }
    }
    set strip_width [expr {$strip_right - [$core xMin]}]
    set points {}
    for {set row 0} {$row < $spare_rows} {incr row} {
        for {set column 0} {$column < $spare_columns} {incr column} {
            lappend points [list \
                [ord::dbu_to_microns [expr {[$core xMin] + round(($column + 0.5) * $strip_width / $spare_columns)}]] \
                [ord::dbu_to_microns [expr {[$core yMin] + round(($row + 0.5) * [$core dy] / $spare_rows)}]]]
        }
    }
    return $points
}

rename save_stage spare_released_save_stage
proc save_stage {stage} {
    if {$stage ne "floorplan"} {
        check_spare_groups $::spare_groups
    }
    spare_released_save_stage $stage
}
