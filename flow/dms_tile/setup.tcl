# dms_tile
set block dms_tile
set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/dms_tile"}]
set sdc constraints/dms_tile.layout.sdc

set_thread_count 8
source flow/lib/kit.tcl
source flow/lib/pins.tcl
source flow/lib/checks.tcl
source flow/lib/reports.tcl

# Cells kept out of the layout
# As in synthesis: no DFFHQx4, which has no scan twin, no fractional sizes, flops and clock
# gates on LVT alone, and no RVT XOR2 or XNOR2, whose fast views lack an arc.
set dont_use {DFFHQx4_* DFFLQx4_* *x1p*_ASAP7_* *xp*_ASAP7_* ICGx*DC_* DFF*_ASAP7_75t_R SDF*_ASAP7_75t_R ICG*_ASAP7_75t_R DHL*_ASAP7_75t_R DLL*_ASAP7_75t_R XOR2x*_ASAP7_75t_R XNOR2x*_ASAP7_75t_R}

# Routing layers
set signal_layers M2-M5
set clock_layers M4-M5
set supply_pin_layer M5

# Scan
set scan_chains 4
set scan_not_last {}
