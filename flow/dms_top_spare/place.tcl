# Spare-cell base, the top's global placement: the spare groups after the first placement and
# the stitch, so that no chain takes a spare flop, and ahead of the port buffers and the
# timing-driven placement, which work around them
rename source spare_released_source
proc source {args} {
    set result [uplevel 1 [list spare_released_source {*}$args]]
    if {[lindex $args end] eq "flow/dms_top/stitch.tcl"} {
        insert_spare_groups [spare_points]
    }
    return $result
}
