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

# Cells kept out of the layout
# As in the tile: no DFFHQx4, which has no scan twin, no fractional sizes, flops and clock
# gates on LVT alone, and no RVT XOR2 or XNOR2, whose fast views lack an arc.
set dont_use {DFFHQx4_* DFFLQx4_* *x1p*_ASAP7_* *xp*_ASAP7_* ICGx*DC_* DFF*_ASAP7_75t_R SDF*_ASAP7_75t_R ICG*_ASAP7_75t_R DHL*_ASAP7_75t_R DLL*_ASAP7_75t_R XOR2x*_ASAP7_75t_R XNOR2x*_ASAP7_75t_R}

# Routing layers
# The tiles take M1 to M5 under their outline, so the top crosses them on M6 and M7.
set signal_layers M2-M7
set clock_layers M4-M7
set supply_pin_layer M7

# Scan
set scan_chains 4

# The tiles' slow view, read beside the kit's cells for every stage
proc open_top_stage {stage} {
    global build views
    read_kit
    read_liberty $views/dms_tile.ss.lib
    read_db $build/$stage.odb
    read_wire_rc
}
