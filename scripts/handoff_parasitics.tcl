# Parasitics of one level's final layout for the hand-off set
source scripts/checks_lib.tcl

set level [setting HANDOFF_LEVEL]

read_cell_lefs
if {$level eq "dms_top"} {
    read_lef [input_file HANDOFF_TILE_LEF]
}
read_def [input_file HANDOFF_DEF]

# Vias
# The technology LEF gives the cut layers no resistance, so each takes the kit's via
# resistance from the kit's RC settings (kohm a cut) before extraction.
set channel [open $kit_dir/setRC.tcl]
set settings [read $channel]
close $channel
set tech [ord::get_db_tech]
set vias 0
foreach {match via kohms} [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $settings] {
    set layer [$tech findLayer $via]
    if {$layer eq "NULL"} {
        fail "parasitics: the kit's via $via is no layer of the technology"
        continue
    }
    $layer setResistance [expr {$kohms * 1000.0}]
    incr vias
}
if {$vias < 8} {
    fail "parasitics: only $vias via resistances in $kit_dir/setRC.tcl"
}

extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef [setting HANDOFF_SPEF]
pass "parasitics: $level extracted with $vias via resistances"
finish "hand-off parasitics, $level"
