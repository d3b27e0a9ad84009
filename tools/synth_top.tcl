# gatesyn tools/synth_top.tcl TOP SDC OUTDIR RESETS BLOCK_LEF BLOCK_LIB SOURCES..
# The sources leave out the hardened block's own RTL, so that its Liberty cell stands in
# for it as a black box.
lassign $argv top sdc out resets block_lef block_lib
set sources [lrange $argv 6 end]
file mkdir $out

set_thread_count 4

# ASAP7 slow corner, LVT first so that flops and clock buffers are LVT
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]] end]
    }
}

# The block's view last, since the first library sets the units
read_liberty $block_lib

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef -tech $lef_dir/asap7_tech_1x_201209.lef
read_lef -library [list $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef $block_lef]

# As for the tile: no DFFHQx4, which has no scan twin, no fractional sizes, scan flops and
# clock gates only from the later steps, flops on LVT, and no RVT XOR2 or XNOR2, whose fast
# views lack an arc
set_dont_use {DFFHQx4_* DFFLQx4_* *x1p*_ASAP7_* *xp*_ASAP7_* SDF* ICGx*DC_*}
set_dont_use {DFF*_ASAP7_75t_R DHL*_ASAP7_75t_R DLL*_ASAP7_75t_R XOR2x*_ASAP7_75t_R XNOR2x*_ASAP7_75t_R}

read_rtl -top $top -include rtl {*}$sources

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
