# Power recovery, the tile: read after the released flow/dms_tile/setup.tcl
# Constraints, outline, pins, rails, taps, scan and the tree's method are the released tile's.

set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/dms_tile_lp"}]
