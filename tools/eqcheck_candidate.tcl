# Writes the netlist that eqcheck compares with the RTL: the stage's database without its
# scan outputs, which the RTL ties low, and without tap cells, which have no function.
read_db $::env(STAGE_DB)
foreach name [lmap bterm [[ord::get_db_block] getBTerms] { $bterm getName }] {
    if {[string match scan_out* $name]} {
        odb::dbBTerm_destroy [[ord::get_db_block] findBTerm $name]
    }
}
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} $::env(STAGE_NETLIST)
