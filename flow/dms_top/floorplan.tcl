source flow/dms_top/setup.tcl

read_kit
read_lef $views/dms_tile.lef
read_liberty $views/dms_tile.ss.lib
read_verilog $build/synth.v
link_design $block
read_wire_rc

# Clock gates on LVT
# The RTL names the kit's RVT gate, and the top's clock cells are LVT like the tile's.
foreach gate [get_cells -filter "ref_name =~ ICGx*_R"] {
    regsub {_R$} [get_property $gate ref_name] _L lvt
    replace_cell $gate $lvt
}

# Placement grid
# Tiles and the core's edges sit on multiples of the site width and the M3 and M5 pitches in
# x (0.432 um), and of the row height and the M4 pitch in y (2.16 um). Both rows' chain pins
# then sit on the top's M4 tracks, and a mirrored tile's north pins on its M5 tracks.
proc lcm {a b} {
    set product [expr {$a * $b}]
    while {$b} {
        lassign [list $b [expr {$a % $b}]] a b
    }
    expr {$product / $a}
}

proc grid_up {value step} {
    expr {(($value + $step - 1) / $step) * $step}
}

proc um {values} {
    lmap value $values { ord::dbu_to_microns $value }
}

set tech [ord::get_db_tech]
set site [[[ord::get_db] findMaster TAPCELL_ASAP7_75t_L] getSite]
set x_step [lcm [lcm [$site getWidth] [[$tech findLayer M3] getPitch]] [[$tech findLayer M5] getPitch]]
set y_step [lcm [$site getHeight] [[$tech findLayer M4] getPitch]]

# Outline from the tile's abstract
# Channels are 8 um or a little more, rounded up onto the grid, and at most 12 um. The same
# channel runs between the rows, above the forward row and east of both rows: the middle and
# north channels carry the clock trunk to the tiles' north edges, the east one the chain's
# turn from T5 to T6.
set tile_master [[ord::get_db] findMaster dms_tile]
set tile_width [$tile_master getWidth]
set tile_height [$tile_master getHeight]
set channel [ord::microns_to_dbu 8.0]
set channel_limit [ord::microns_to_dbu 12.0]
set strip_width [ord::microns_to_dbu 24.0]
set margin [lcm $x_step $y_step]

set column_pitch [grid_up [expr {$tile_width + $channel}] $x_step]
set row_pitch [grid_up [expr {$tile_height + $channel}] $y_step]
set column_channel [expr {$column_pitch - $tile_width}]
set row_channel [expr {$row_pitch - $tile_height}]
if {$column_channel > $channel_limit || $row_channel > $channel_limit} {
    error "floorplan: channels of [um $column_channel] and [um $row_channel] um exceed 12 um"
}

set core_left $margin
set core_bottom $margin
set first_column [grid_up [expr {$core_left + $strip_width}] $x_step]
set return_row $core_bottom
set forward_row [expr {$return_row + $row_pitch}]
set core_right [expr {$first_column + 6 * $column_pitch}]
set core_top [expr {$forward_row + $row_pitch}]
set die_right [expr {$core_right + $margin}]
set die_top [expr {$core_top + $margin}]

initialize_floorplan -site [$site getName] \
    -die_area [um [list 0 0 $die_right $die_top]] \
    -core_area [um [list $core_left $core_bottom $core_right $core_top]]
source $kit_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

puts "floorplan: die [um $die_right] x [um $die_top] um, tile [um $tile_width] x [um $tile_height] um"
puts "floorplan: column pitch [um $column_pitch] um (channel [um $column_channel]), row pitch [um $row_pitch] um (channel [um $row_channel])"

# Tiles in chain order
# T0 is the tile whose in_first comes from the strip, and each next tile reads the out_first
# of the one before.
set block_db [ord::get_db_block]
set tiles [lmap inst [$block_db getInsts] {
    if {[$inst getMaster] ne $tile_master} continue
    set inst
}]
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
if {[llength $chain] != 1} {
    error "floorplan: [llength $chain] tiles start the chain"
}
while {[dict exists $reader [[[lindex $chain end] findITerm out_first] getNet]]} {
    lappend chain [dict get $reader [[[lindex $chain end] findITerm out_first] getNet]]
}
if {[llength $chain] != 12} {
    error "floorplan: the chain holds [llength $chain] of [llength $tiles] tiles"
}

# Two rows of six
# T0 to T5 run west to east in the forward row, upright. T6 to T11 come back east to west in
# the return row, mirrored about the vertical axis, so their inputs face east and their
# outputs west, each at its neighbour's offset.
for {set k 0} {$k < 12} {incr k} {
    set tile [lindex $chain $k]
    if {$k < 6} {
        set x [expr {$first_column + $k * $column_pitch}]
        set y $forward_row
        set orientation R0
    } else {
        set x [expr {$first_column + (11 - $k) * $column_pitch}]
        set y $return_row
        set orientation MY
    }
    place_macro -macro_name [$tile getName] -location [um [list $x $y]] -orientation $orientation
    set box [$tile getBBox]
    if {[$box xMin] != $x || [$box yMin] != $y} {
        error "floorplan: T$k [$tile getName] landed at [um [list [$box xMin] [$box yMin]]]"
    }
    $tile setPlacementStatus FIRM
    puts "floorplan: T$k [$tile getName] at [um [list $x $y]] $orientation"
}

# Taps
# Row pieces narrower than the widest channel allowed are dropped, so the channels between
# tiles of a row and east of the rows take only the chain's wires. Rows keep 2.16 um from
# the tiles' chain edges, for the M4 wires into their pins, and 1.08 um from their north and
# south edges, which leaves 24 rows in the middle and north channels.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -row_min_width [um $channel_limit] -halo_width_x 2.16 -halo_width_y 1.08

source flow/dms_top/pdn.tcl

# Block pins, west edge on M4
# From north to south the pins follow the strip: the candidates beside T0, the AXI write
# channel, the clock, reset and scan enable level with the middle channel, the AXI read
# channel, the results beside T11 and the scan chains at the south end.
set north_pins {}
foreach name {cand_first cand0_data cand1_data s_axi_awaddr s_axi_awvalid s_axi_awready
              s_axi_wdata s_axi_wstrb s_axi_wvalid s_axi_wready s_axi_bresp s_axi_bvalid
              s_axi_bready} {
    lappend north_pins {*}[port_bits $name]
}
set south_pins {}
foreach name {s_axi_aresetn s_axi_araddr s_axi_arvalid s_axi_arready s_axi_rdata s_axi_rresp
              s_axi_rvalid s_axi_rready axi_phase res_window res_last res_first res_valid
              res_data scan_in scan_out} {
    lappend south_pins {*}[port_bits $name]
}
set middle_pins {rst_n clk scan_en}

set pin_spacing 1.0
set middle [expr {[ord::dbu_to_microns [expr {$forward_row + $return_row + $tile_height}]] / 2}]
place_edge_pins west M4 $north_pins [spread_positions M4 [llength $north_pins] \
    [expr {[um $core_top] - $pin_spacing}] [expr {[um $forward_row] + $pin_spacing}]]
place_edge_pins west M4 $middle_pins [spread_positions M4 3 \
    [expr {$middle + $pin_spacing}] [expr {$middle - $pin_spacing}]]
place_edge_pins west M4 $south_pins [spread_positions M4 [llength $south_pins] \
    [expr {[um [expr {$return_row + $tile_height}]] - $pin_spacing}] [expr {[um $core_bottom] + $pin_spacing}]]

# Scan flops, then the constraints
# The swap rebuilds each flop under its own name, which would drop the AXI reset's exception
# to the synchronizer's first stage, so the constraints are read after it. Their check waits
# for the global stage, since the SI pins stay open until the chains are stitched there.
source flow/scan/swap.tcl
read_sdc $sdc

check_supplies
check_macros

save_stage floorplan
