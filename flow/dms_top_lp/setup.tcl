# Power recovery, the top: read after the released flow/dms_top/setup.tcl
# Constraints, outline, rows, channels, pins, rails, the trunk and scan are the released top's.

set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/dms_top_lp"}]
set views [expr {[info exists ::env(TILE_VIEWS)] ? $::env(TILE_VIEWS) : "build/dms_tile_lp_views"}]
