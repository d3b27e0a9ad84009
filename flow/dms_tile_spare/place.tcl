# Spare-cell base, the tile's global placement: the recovered tile's stitch by clock branch,
# then the spare groups
#
# The groups go in after global placement and the stitch, so that no chain takes a spare
# flop, and before the port buffers and the repairs, which then work around them.
source flow/dms_tile_lp/place.tcl

rename source spare_lp_source
proc source {args} {
    set result [uplevel 1 [list spare_lp_source {*}$args]]
    if {[lindex $args end] eq "flow/scan/stitch.tcl"} {
        insert_spare_groups [spare_points]
    }
    return $result
}

# Room for the spares
# In the recovered tile, the timing-driven placement's own buffering kept 66 um2 of buffers
# that it put in at an overflow of 0.35, with the cells still far from their places; the
# repair after placement took some out again and the rest stayed to the end (580 rebuffer
# cells, 63.8 um2, in the routed 1.3 tile). Here the timing-driven placement weights nets
# by timing but leaves the netlist as it is, and the repair after placement buffers on
# legal places alone.
rename global_placement spare_global_placement
proc global_placement {args} {
    if {"-timing_driven" in $args} {
        lappend args -keep_resize_below_overflow 0
    }
    spare_global_placement {*}$args
}
