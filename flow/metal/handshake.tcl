# The top, second stage: the AXI slave takes a read or a write only where its VALIDs are high
# at the edge that ends the READY cycle
source flow/dms_top/setup.tcl
source flow/metal/lib.tcl
set sdc constraints/dms_top_metal.layout.sdc

set_thread_count 4

open_top_stage flag {ss ff}
check_base top flow/spare/dms_top.base.txt flag.start
set ::clock_tree_built 1
read_sdc $sdc
set block [ord::get_db_block]
estimate_parasitics -placement

# Nets that the handshakes read
# Each READY register's QN goes through an inverter to its port buffers and into one more
# inverter, whose output, READY inverted, is the one net on which the transfer's logic
# hangs: RDATA, read_failed and RVALID, or the register file's write enables, write_failed
# and BVALID. That inverter takes the handshake instead of READY. READY's own next state
# hangs there too and keeps its function, since it needs the VALID high and READY low. The
# first stage's read_taken NOR2 reads the read's QN and moves to the handshake too.
set nets {
    read_ready_n   _02261_
    read_ready     net201
    arvalid        net110
    write_ready_n  _02278_
    write_ready    net239
    awvalid        net121
    wvalid         net151
}
set drivers {
    read_ready_n   u_axi_slave.read_ready$_SDFF_PP0_
    read_ready     _07246_
    arvalid        input110
    write_ready_n  u_axi_slave.write_ready$_SDFF_PP0_
    write_ready    _10902_
    awvalid        input121
    wvalid         input151
}
foreach {key name} $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "metal: no net $name" }
    set driver [net_driver $net]
    if {$driver eq "NULL" || [string map {\\ {}} [[$driver getInst] getName]] ne [dict get $drivers $key]} {
        error "metal: $name is not driven by [dict get $drivers $key]"
    }
    set net_of($key) $net
}
set read_inverter [expect_pin _07348_ A net201]
set write_inverter [expect_pin _09098_ A net239]
set read_taken [expect_pin spare_g08_nor2_1 A _02261_]

# Scan
# The next flop on each chain takes its SI from the inverted READY net too. It moves to the
# QN, which has the same polarity, so that the chain does not pass through the handshake.
set read_next_si [expect_pin {u_axi_slave.s_axi_rdata\[7\]$_SDFFE_PP0P_} SI _03606_]
set write_next_si [expect_pin {u_registers.settings\[131\]$_SDFFE_PP0P_} SI _05364_]

# Spares
# From the groups nearest each READY register, its inverter and the VALIDs' input buffers:
#   read_accept_n  NAND2  read_ready, arvalid
#   read_accept    INV    read_accept_n
#   write_valid_n  NAND2  awvalid, wvalid
#   write_accept   NOR2   ~write_ready, write_valid_n
set ::taken {}
set read_cells [list [$read_inverter getInst] [[net_driver $net_of(arvalid)] getInst] [[net_driver $net_of(read_ready)] getInst]]
set write_cells [list [$write_inverter getInst] [[net_driver $net_of(awvalid)] getInst] [[net_driver $net_of(wvalid)] getInst]]
foreach {gate kind} {read_accept_n nand2 read_accept inv} {
    set spare($gate) [take $kind $read_cells]
}
foreach {gate kind} {write_valid_n nand2 write_accept nor2} {
    set spare($gate) [take $kind $write_cells]
}
foreach {gate inverter} [list read_accept_n $read_inverter read_accept $read_inverter write_valid_n $write_inverter write_accept $write_inverter] {
    puts [format "metal: %-14s %s, %.1f um from %s" $gate [$spare($gate) getName] \
        [distance $spare($gate) [$inverter getInst]] [[$inverter getInst] getName]]
}
foreach name $::taken {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [spare_tie_net $net]} { $net setDoNotTouch 0 }
    }
    $inst setDoNotTouch 0
}
[$read_taken getInst] setDoNotTouch 0

# Edits
set ::touched {}
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental

foreach gate {read_accept_n read_accept write_valid_n write_accept} {
    set out($gate) [odb::dbNet_create $block "[$spare($gate) getName]_out"]
    move_pin [$spare($gate) findITerm Y] $out($gate)
}
move_pin [$spare(read_accept_n) findITerm A] $net_of(read_ready)
move_pin [$spare(read_accept_n) findITerm B] $net_of(arvalid)
move_pin [$spare(read_accept) findITerm A] $out(read_accept_n)
move_pin $read_inverter $out(read_accept)
move_pin $read_taken $out(read_accept_n)
move_pin [$spare(write_valid_n) findITerm A] $net_of(awvalid)
move_pin [$spare(write_valid_n) findITerm B] $net_of(wvalid)
move_pin [$spare(write_accept) findITerm A] $net_of(write_ready_n)
move_pin [$spare(write_accept) findITerm B] $out(write_valid_n)
move_pin $write_inverter $out(write_accept)
move_pin $read_next_si $net_of(read_ready_n)
move_pin $write_next_si $net_of(write_ready_n)

# The moved shift hops lose two inverters each, so they are screened for hold at FF as the
# first stage screens the flag's hops, with twice the flow's margin.
set hold_margin 10.0
foreach pin [list $read_next_si $write_next_si] {
    set name "[[$pin getInst] getName]/SI"
    set slack [hold_slack_ff $name]
    puts [format "metal: hold at FF into %s from its READY register's QN: %.1f ps" $name $slack]
    if {$slack < $hold_margin} { error "metal: $name misses the $hold_margin ps hold screen" }
}

foreach name $::taken {
    [$block findInst $name] setDoNotTouch 1
}
[$read_taken getInst] setDoNotTouch 1
foreach group [lsort -unique [lmap name $::taken { string range $name 0 8 }]] {
    [$block findNet "${group}_tie"] setDoNotTouch 1
}

reroute_touched

check_constraints $build/final.constraints.rpt
check_supplies 1
check_macros

# The database is saved ahead of extraction, which drops the router's patches.
save_stage final

# Extracted timing
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef
foreach corner {ss ff} {
    report_checks -path_delay min_max -scenes $corner -format slack_only
}
report_tns
report_tns -min
report_clock_trunk {ss ff} $build/final.taps.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $build/final.paths.rpt
report_checks -path_delay min -scenes ff -group_path_count 5 -fields {slew capacitance fanout} > $build/final.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/final.limits.rpt

# The VALIDs' paths through the spares, and the moved shift hops
foreach gate {read_accept write_accept} {
    report_checks -path_delay max -through [get_pins [$spare($gate) getName]/Y] -format end -scenes ss
    report_checks -path_delay min -through [get_pins [$spare($gate) getName]/Y] -format end -scenes ff
    report_checks -path_delay max -through [get_pins [$spare($gate) getName]/Y] -scenes ss > $build/final.$gate.setup.rpt
}
report_checks -path_delay max -through [get_pins [$spare(read_accept_n) getName]/Y] -through [get_pins spare_g08_nor2_1/Y] -format end -scenes ss
foreach {channel pin} [list read $read_next_si write $write_next_si] {
    report_checks -path_delay min -to [get_pins "[[$pin getInst] getName]/SI"] -format end -scenes ff
    report_checks -path_delay min -to [get_pins "[[$pin getInst] getName]/SI"] -scenes ff > $build/final.$channel.scan.hold.rpt
}
