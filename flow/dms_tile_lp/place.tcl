# Power recovery, the tile's global placement: scan chains stitched by clock branch

# A hop from one clock gate's registers to another's sees the skew between two gated
# subtrees, and in shift mode nearly every such hop took a hold buffer. The chains are
# therefore stitched branch by branch in place of the released stitch.
rename source lp_released_source
proc source {args} {
    if {[lindex $args end] eq "flow/scan/stitch.tcl"} {
        return [uplevel 1 [list lp_released_source flow/dms_tile_lp/stitch.tcl]]
    }
    return [uplevel 1 [list lp_released_source {*}$args]]
}
