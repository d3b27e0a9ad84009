# A DEF as an OpenROAD database, for sign-off's comparison of a later layout with it
set kit $::env(FLOW_HOME)/platforms/asap7
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(DEF_BLOCK_LEFS) {
    read_lef $lef
}
read_def $::env(DEF_IN)
write_db $::env(ODB_OUT)
puts "def_to_odb: [llength [[ord::get_db_block] getInsts]] instances written to $::env(ODB_OUT)"
