# Spare-cell base, the tile: read after the released flow/dms_tile/setup.tcl
# Constraints, outline, pins, rails, taps, scan and the tree's method are the recovered tile's.

set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/dms_tile_spare"}]
source flow/spare/insert.tcl

# 24 groups on a grid of 6 by 4 over the core, one at the middle of each cell of the grid:
# pitches of 13.07 by 15.66 um, so that every point of the core is within 6.53 + 7.83 =
# 14.36 um (Manhattan) of a grid point. Groups are numbered from the south-west corner, west
# to east and then north.
set spare_columns 6
set spare_rows 4
set spare_groups [expr {$spare_columns * $spare_rows}]

proc spare_points {} {
    global spare_columns spare_rows
    set core [[ord::get_db_block] getCoreArea]
    set points {}
    for {set row 0} {$row < $spare_rows} {incr row} {
        for {set column 0} {$column < $spare_columns} {incr column} {
            lappend points [list \
                [ord::dbu_to_microns [expr {[$core xMin] + round(($column + 0.5) * [$core dx] / $spare_columns)}]] \
                [ord::dbu_to_microns [expr {[$core yMin] + round(($row + 0.5) * [$core dy] / $spare_rows)}]]]
        }
    }
    return $points
}

# Every stage from global placement on checks that its spares are whole and in place before
# it saves.
rename save_stage spare_released_save_stage
proc save_stage {stage} {
    if {$stage ne "floorplan"} {
        check_spare_groups $::spare_groups
    }
    spare_released_save_stage $stage
}
