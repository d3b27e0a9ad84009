# Worst setup and hold of one level, mode and corner from the hand-off files alone
source scripts/checks_lib.tcl

set level [setting HANDOFF_LEVEL]
set mode [setting HANDOFF_MODE]
set corner [setting HANDOFF_CORNER]
set folder [setting HANDOFF_DIR]
set table [setting HANDOFF_TABLE]

# A fresh session on the hand-off netlist, Liberty, SPEF and SDC
# The SPEF is read again behind the SDC, whose loads come later.
read_cell_libraries $corner
if {$level eq "dms_top"} {
    read_liberty [file join [file dirname $folder] dms_tile dms_tile.$corner.lib]
}
read_verilog [input_file HANDOFF_NETLIST]
link_design $level
set spef [input_file HANDOFF_SPEF]
read_spef $spef
read_sdc $folder/$level.$mode.$corner.sdc
read_spef $spef
check_annotation

set setup [expr {[sta::worst_slack -max]}]
set hold [expr {[sta::worst_slack -min]}]
set channel [open $table a]
puts $channel [format "%s %s %s %.4f %.4f" $level $mode $corner $setup $hold]
close $channel
pass [format "timing: %s %s at %s, worst setup %.1f ps, worst hold %.1f ps" $level $mode $corner $setup $hold]
finish "hand-off timing, $level $mode at $corner"
