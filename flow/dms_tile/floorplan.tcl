source flow/dms_tile/setup.tcl

read_kit
read_verilog $build/synth.v
link_design $block
read_sdc $sdc
read_wire_rc

# Clock gates on LVT
# The RTL names the kit's RVT gate, and the tile's clock cells are all LVT so that the tree
# keeps to its 350 ps.
foreach gate [get_cells -filter "ref_name =~ ICGx*_R"] {
    regsub {_R$} [get_property $gate ref_name] _L lvt
    replace_cell $gate $lvt
}

# Outline
# The first routed tile held 2,797 um2 of cells, at 53.7% of a core sized from its synthesis.
# For 58% the core needs at least 4,822 um2, and on the grid at 1.25:1 it is 78.4 x 62.6 um
# (4,911 um2). Its width is an odd multiple of 0.216 um and its height a multiple of eight
# rows, so that the die's M5 tracks mirror onto themselves and the row pitch at the top stays
# a multiple of 2.16 um.
set core_sites 1452
set core_rows 232
set core_margin 1.08
initialize_floorplan -site asap7sc7p5t -sites $core_sites -rows $core_rows -core_space $core_margin
source $kit_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Taps
# At the kit's distance of 25 um the taps stand in a checkerboard of rows, about 13 um at
# most from any cell along each of its wells, where sign-off allows 30.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

source flow/dms_tile/pdn.tcl

# Chain pins, west and east on M4
# Each out_ bit sits at the offset of its in_ bit, so neighbours and mirrored tiles join by
# a straight wire. The scan pins sit at the middle of the four bands that their chains cover.
set west {}
set east {}
foreach name {cand first pair cfg cfg_valid cfg_apply} {
    lappend west {*}[port_bits in_$name]
    lappend east {*}[port_bits out_$name]
}
set count [expr {[llength $west] + $scan_chains}]
for {set chain [expr {$scan_chains - 1}]} {$chain >= 0} {incr chain -1} {
    set at [expr {round(($scan_chains - $chain - 0.5) * $count / $scan_chains)}]
    set west [linsert $west $at scan_in\[$chain\]]
    set east [linsert $east $at scan_out\[$chain\]]
}
set core [[ord::get_db_block] getCoreArea]
set top_pin [expr {[ord::dbu_to_microns [$core yMax]] - 1.0}]
set bottom_pin [expr {[ord::dbu_to_microns [$core yMin]] + 1.0}]
set offsets [spread_positions M4 [llength $west] $top_pin $bottom_pin]
place_edge_pins west M4 $west $offsets
place_edge_pins east M4 $east $offsets

# Clock, reset and scan enable, north on M5
# clk takes the middle of the edge, where the top's trunk ends.
set north [list {*}[port_bits tile_index] rst_n clk scan_en]
set middle [expr {[ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]] / 2}]
set spacing 1.0
set clock_at [lsearch $north clk]
set positions [spread_positions M5 [llength $north] \
    [expr {$middle - $clock_at * $spacing}] \
    [expr {$middle + ([llength $north] - 1 - $clock_at) * $spacing}]]
place_edge_pins north M5 $north $positions

check_constraints $build/floorplan.constraints.rpt
source flow/scan/swap.tcl

check_supplies
check_macros

save_stage floorplan
