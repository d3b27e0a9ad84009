# Speed grade 0.9 ns, the top: read after the released flow/dms_top/setup.tcl
# Outline, rows, channels, pins, rails, the trunk and scan are the released top's.

# Build folder, the grade's tile views and constraints
set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/dms_top_fast"}]
set views [expr {[info exists ::env(TILE_VIEWS)] ? $::env(TILE_VIEWS) : "build/dms_tile_fast_views"}]
set sdc constraints/dms_top_fast.layout.sdc

# SLVT logic beside LVT and RVT, swapped in ahead of each setup repair. The released stages
# read SLVT's views for the trunk and bar every SLVT cell after; the grade frees its logic
# cells again, and the clock stages still bar and free the SLVT buffers as released.
source flow/grade/slvt.tcl

rename open_top_stage grade_released_open_top_stage
proc open_top_stage {stage {corners {ss}}} {
    grade_released_open_top_stage $stage $corners
    unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
    grade_slvt_bars
}

# The floorplan reads the kit without the released stage opener.
rename read_kit grade_released_read_kit
proc read_kit {{corners {ss}}} {
    grade_released_read_kit $corners
    grade_read_slvt_lef
}
