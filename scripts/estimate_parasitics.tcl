# Estimated parasitics of the top's placed layout, for the flat checks ahead of its routing
source scripts/checks_lib.tcl

read_cell_lefs
read_lef [input_file CHECK_TILE_LEF]
read_cell_libraries ss
read_liberty [input_file CHECK_TILE_LIB]
read_def [input_file CHECK_TOP_DEF]
source $kit_dir/setRC.tcl
estimate_parasitics -placement -spef_file [setting CHECK_SPEF]
puts "pass estimated parasitics of [llength [[ord::get_db_block] getNets]] nets in $::env(CHECK_SPEF)"
