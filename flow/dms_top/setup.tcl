# dms_top
set block dms_top
set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/dms_top"}]
set views [expr {[info exists ::env(TILE_VIEWS)] ? $::env(TILE_VIEWS) : "build/dms_tile_views"}]
set sdc constraints/dms_top.layout.sdc

set_thread_count 8
source flow/lib/kit.tcl
source flow/lib/pins.tcl
source flow/lib/checks.tcl
source flow/lib/reports.tcl
source flow/dms_top/clock_report.tcl

# Cells kept out of the layout
# As in the tile: no DFFHQx4, which has no scan twin, no fractional sizes, flops and clock
# gates on LVT alone, and no RVT XOR2 or XNOR2, whose fast views lack an arc.
set dont_use {DFFHQx4_* DFFLQx4_* *x1p*_ASAP7_* *xp*_ASAP7_* ICGx*DC_* DFF*_ASAP7_75t_R SDF*_ASAP7_75t_R ICG*_ASAP7_75t_R DHL*_ASAP7_75t_R DLL*_ASAP7_75t_R XOR2x*_ASAP7_75t_R XNOR2x*_ASAP7_75t_R}

# Routing layers
# The tiles take M1 to M5 under their outline, so the top crosses them on M6 and M7. The
# clock layers hold the clock nets that reach no register or tile: the trunk on M6 along the
# channels and M7 up the strip, and the upper levels of the strip's tree.
set signal_layers M2-M7
set clock_layers M6-M7
set supply_pin_layer M7

# Scan
set scan_chains 4

# Clock trunk cells
set trunk_vt SL

# The tiles' views, read beside the kit's cells for every stage, one of each corner. The
# database keeps the cells it was written with, so the SLVT cells of the trunk are read after
# it, and only the trunk uses them.
proc open_top_stage {stage {corners {ss}}} {
    global build views kit_dir trunk_vt
    read_kit $corners
    read_db $build/$stage.odb
    set trunk_lef asap7sc7p5t_28_${trunk_vt}_1x_220121a
    if {[[ord::get_db] findLib $trunk_lef] eq "NULL"} {
        read_lef $kit_dir/lef/$trunk_lef.lef
    }
    foreach corner $corners {
        set tag [string toupper $corner]
        set files [lmap group {SEQ INVBUF SIMPLE AO OA} {
            lindex [lsort [glob $kit_dir/lib/NLDM/asap7sc7p5t_${group}_SLVT_${tag}_nldm_2*.lib*]] end
        }]
        lappend files $views/dms_tile.$corner.lib
        foreach file $files {
            if {[llength $corners] > 1} {
                read_liberty -corner $corner $file
            } else {
                read_liberty $file
            }
        }
    }
    set_dont_use *_ASAP7_75t_$trunk_vt
    read_wire_rc
}
