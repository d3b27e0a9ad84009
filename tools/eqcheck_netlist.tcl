# Writes the netlist that eqcheck compares with the RTL from a synthesized netlist, read with
# the kit's views: without its scan outputs, which the RTL ties low.
source flow/lib/kit.tcl
read_kit
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(SYNTH_TOP)
foreach name [lmap bterm [[ord::get_db_block] getBTerms] { $bterm getName }] {
    if {[string match scan_out* $name]} {
        odb::dbBTerm_destroy [[ord::get_db_block] findBTerm $name]
    }
}
write_verilog $::env(STAGE_NETLIST)
