# Views of the tile for the top, one a session: TILE_VIEW is lef or a corner (ss, tt, ff)
source flow/lib/kit.tcl

set view $::env(TILE_VIEW)
set views $::env(TILE_VIEWS)

# One corner a session
# With several corners loaded, the fast view gets the slow clock-to-output and hides hold
# misses at the top.
read_kit [expr {$view eq "lef" ? "ss" : $view}]
read_db $::env(TILE_STAGE_DB)
read_wire_rc

if {$view eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $views/dms_tile.lef
} else {
    # The constraints are the tile's layout set, with scan_en free so that both modes' arcs
    # are in the view, and without set_driving_cell, which write_timing_model would count into
    # every arc.
    set ::clock_tree_built $::env(TILE_CLOCK_TREE_BUILT)
    read_sdc $views/sdc/dms_tile.layout.sdc
    if {[info exists ::env(TILE_STAGE_SPEF)] && $::env(TILE_STAGE_SPEF) ne ""} {
        read_spef $::env(TILE_STAGE_SPEF)
    } else {
        estimate_parasitics -placement
    }
    write_timing_model -library_name dms_tile_$view $views/dms_tile.$view.lib
}
