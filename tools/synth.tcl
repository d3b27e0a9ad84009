# gatesyn tools/synth.tcl TOP SDC OUTDIR RESETS BLOCKS SOURCES..
# BLOCKS are the hardened partitions below TOP, kept as instances.
lassign $argv top sdc out resets blocks
set sources [lrange $argv 5 end]
file mkdir $out

set_thread_count 4

# ASAP7 slow corner, LVT first so that flops and clock buffers are LVT
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]] end]
    }
}
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef -tech $lef_dir/asap7_tech_1x_201209.lef
read_lef -library [list $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef]

# DFFHQx4 has no scan twin, and the scan swap needs every flop on DFFHQN. The fractional
# sizes crowd the M1 pins, and scan flops and clock gates only come in by the later steps.
set_dont_use {DFFHQx4_* DFFLQx4_* *x1p*_ASAP7_* *xp*_ASAP7_* SDF* ICGx*DC_*}

# Flops on LVT, with the clock cells. The kit's fast RVT views of XOR2 and XNOR2 lack an arc
# of their slow views, so the hold corner could not time those cells.
set_dont_use {DFF*_ASAP7_75t_R DHL*_ASAP7_75t_R DLL*_ASAP7_75t_R XOR2x*_ASAP7_75t_R XNOR2x*_ASAP7_75t_R}

set boxes {}
foreach name $blocks {
    lappend boxes -blackbox $name
}
read_rtl -top $top -include rtl {*}$boxes {*}$sources

# Registers
set_reset_inputs $resets
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out/synth_stages

report_results
report_results > $out/synth.results.rpt
report_cell_usage > $out/synth.cells.rpt
report_checks -path_count 20 > $out/synth.paths.rpt
write_netlist $out/synth.v
