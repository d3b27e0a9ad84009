# Speed grade 0.9 ns, the tile: read after the released flow/dms_tile/setup.tcl
# Everything else, outline, pins, rails, taps, scan and the tree, is the released tile's.

# Build folder and constraints of the grade
set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/dms_tile_fast"}]
set sdc constraints/dms_tile_fast.layout.sdc

# SLVT logic beside LVT and RVT, swapped in ahead of each setup repair
source flow/grade/slvt.tcl

rename read_kit grade_released_read_kit
proc read_kit {{corners {ss}}} {
    grade_released_read_kit $corners
    grade_read_slvt_lef
    grade_read_slvt_liberty $corners
}

# A stage's database keeps the LEF libraries it was written with; the first one, from the
# floorplan, has SLVT's already.
rename read_db grade_released_read_db
proc read_db {args} {
    grade_released_read_db {*}$args
    grade_read_slvt_lef
}
