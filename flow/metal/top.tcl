# The top, first stage: STATUS.FRAMING_ERROR, a sticky flag cleared by a STATUS read
source flow/dms_top/setup.tcl
source flow/metal/lib.tcl

set_thread_count 4

open_top_stage start {ss ff}
check_base top flow/spare/dms_top.base.txt
set ::clock_tree_built 1
read_sdc $sdc
set block [ord::get_db_block]
estimate_parasitics -placement

# Nets of the base that the flag reads
# Every register here has QN alone. The STATUS decode is the AND of two terms of the read
# multiplexer, address bit 2 with bits 3, 4, 5, 10 and 11 clear, and bits 6 to 9 clear.
set nets {
    set_n          _02275_
    read_ready_n   _02261_
    axi_reset_n_n  _02260_
    axi_phase_n    _02294_
    core_reset_n_n _02264_
    status_low     _03627_
    status_high    _03673_
    rdata1_next    _03750_
}
set drivers {
    set_n          u_status.increments_sampled\[10\]$_SDFF_PP0_
    read_ready_n   u_axi_slave.read_ready$_SDFF_PP0_
    axi_reset_n_n  u_reset.axi_reset_n$_SDFFE_PP0P_
    axi_phase_n    u_clock_divider.axi_phase$_DFF_P_
    core_reset_n_n u_reset.core_reset_n$_SDFF_PP1_
    status_low     _07369_
    status_high    _07415_
    rdata1_next    _07492_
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
set rdata1 [[net_driver $net_of(rdata1_next)] getInst]
set rdata1_flop [[expect_pin {u_axi_slave.s_axi_rdata\[1\]$_SDFFE_PP0P_} D _03750_] getInst]
set status_flop [[net_driver $net_of(set_n)] getInst]

# Spares
# The flag's flop and gates come from the groups nearest the status counters and the read
# multiplexer. The gates, by what each needs from the other kinds:
#   read_taken     NOR2   ~read_ready, ~axi_reset_n
#   status_n       NAND2  the two decode terms
#   status         INV    status_n
#   taken_status_n NAND2  status, read_taken
#   clear          NOR2   taken_status_n, ~axi_phase
#   held           OAI21  (~flag | clear) & ~set, inverted: set | flag & ~clear
#   held_n         INV    held
#   next           NOR2   ~core_reset_n, held_n
#   rdata1_n       INV    the read multiplexer's bit 1
#   rdata1         OAI21  (~flag | taken_status_n) & rdata1_n, inverted: bit 1 | flag & status & read_taken
set ::taken {}
set flop [take sdfh [list $status_flop]]
foreach {gate kind} {
    held oai21 held_n inv next nor2 clear nor2 read_taken nor2 taken_status_n nand2 status_n nand2 status inv
} {
    set ::spare($gate) [take $kind [list $flop]]
}
foreach {gate kind} {rdata1 oai21 rdata1_n inv} {
    set ::spare($gate) [take $kind [list $rdata1_flop]]
}
foreach name $::taken {
    puts [format "metal: %-16s %s, %.1f um from the status counter, %.1f from RDATA\[1\]" \
        [lindex [split $name _] 2] $name [distance [$block findInst $name] $status_flop] [distance [$block findInst $name] $rdata1_flop]]
}

# Scan and clock of the flag's flop
# The flop takes the free clock, since it loads in every cycle, from the free branch's leaf
# net nearest to it, and joins a chain between two neighbours on that branch and one scan
# enable net. Each pair is tried in order of distance with the pins connected, both new
# shift hops timed for hold at FF on placement estimates, and the first pair that leaves the
# margin on both is taken. The new wires are not routed yet, so the margin is twice the
# flow's 5 ps.
proc tree_branch {net} {
    while {1} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} { return free }
        if {[[$driver getMTerm] getName] eq "GCLK"} { return [[$driver getInst] getName] }
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL"} { error "metal: clock driver [[$driver getInst] getName] has no input A" }
        set net [$input getNet]
    }
}

set flop_tie [[$flop findITerm CLK] getNet]
set flop_reach 30.0
set hold_margin 10.0
set tried_pairs 8

set pairs {}
set leaves {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [spare_is_unused $inst]} continue
    set clock [[$inst findITerm CLK] getNet]
    if {[tree_branch $clock] ne "free"} continue
    dict set leaves [$clock getName] free
    set previous [net_driver [[$inst findITerm SI] getNet]]
    if {$previous eq "NULL" || [[$previous getMTerm] getName] ne "QN"} continue
    set first [$previous getInst]
    if {[tree_branch [[$first findITerm CLK] getNet]] ne "free"} continue
    if {[[$first findITerm SE] getNet] ne [[$inst findITerm SE] getNet]} continue
    set span [expr {[distance $flop $first] + [distance $flop $inst]}]
    if {$span <= $flop_reach} {
        lappend pairs [list $span $first $inst]
    }
}
set pairs [lsort -real -index 0 $pairs]
puts "metal: [llength $pairs] neighbour pairs on the free clock within $flop_reach um of [$flop getName]"

proc nearest_leaf {flop leaves} {
    set block [ord::get_db_block]
    set best {}
    foreach name [dict keys $leaves] {
        set net [$block findNet $name]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set span [distance $flop [$iterm getInst]]
            if {![llength $best] || $span < [lindex $best 0]} { set best [list $span $net] }
        }
    }
    return [lindex $best 1]
}

proc stitch_flop {flop first second leaf} {
    set block [ord::get_db_block]
    set out [$block findNet "[$flop getName]_out"]
    if {$out eq "NULL"} { set out [odb::dbNet_create $block "[$flop getName]_out"] }
    move_pin [$flop findITerm CLK] $leaf
    move_pin [$flop findITerm SE] [[$first findITerm SE] getNet]
    move_pin [$flop findITerm SI] [[$first findITerm QN] getNet]
    move_pin [$flop findITerm QN] $out
    move_pin [$second findITerm SI] $out
}

proc unstitch_flop {flop first second tie} {
    move_pin [$second findITerm SI] [[$first findITerm QN] getNet]
    foreach pin {CLK SE SI} {
        move_pin [$flop findITerm $pin] $tie
    }
    move_pin [$flop findITerm QN] NULL
}

set leaf [nearest_leaf $flop $leaves]
puts [format "metal: %s clocked from %s" [$flop getName] [$leaf getName]]
foreach name $::taken {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [spare_tie_net $net]} { $net setDoNotTouch 0 }
    }
    $inst setDoNotTouch 0
}

set ::touched {}
set chosen {}
set tried 0
puts [format "metal: %-44s %-44s %7s %9s %9s" first second "span" "hold in" "hold out"]
foreach pair $pairs {
    if {[incr tried] > $tried_pairs} break
    lassign $pair span first second
    stitch_flop $flop $first $second $leaf
    set hold_in [hold_slack_ff "[$flop getName]/SI"]
    set hold_out [hold_slack_ff "[$second getName]/SI"]
    unstitch_flop $flop $first $second $flop_tie
    puts [format "metal: %-44s %-44s %7.2f %9.1f %9.1f" [$first getName] [$second getName] $span $hold_in $hold_out]
    if {$hold_in >= $hold_margin && $hold_out >= $hold_margin} {
        set chosen [list $first $second]
        break
    }
}
if {![llength $chosen]} { error "metal: no pair near [$flop getName] meets hold at FF on both hops" }
lassign $chosen first second
puts "metal: [$flop getName] goes between [$first getName] and [$second getName]"
odb::dbNet_destroy [$block findNet "[$flop getName]_out"]

# Edits
set ::touched {}
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental

proc output_net {gate} {
    set block [ord::get_db_block]
    set spare $::spare($gate)
    set net [odb::dbNet_create $block "[$spare getName]_out"]
    move_pin [$spare findITerm Y] $net
    return $net
}
proc connect {gate pin net} {
    move_pin [$::spare($gate) findITerm $pin] $net
}

set next [output_net next]
foreach gate {read_taken status_n status taken_status_n clear held held_n rdata1_n rdata1} {
    set out($gate) [output_net $gate]
}
connect read_taken A $net_of(read_ready_n)
connect read_taken B $net_of(axi_reset_n_n)
connect status_n A $net_of(status_low)
connect status_n B $net_of(status_high)
connect status A $out(status_n)
connect taken_status_n A $out(status)
connect taken_status_n B $out(read_taken)
connect clear A $out(taken_status_n)
connect clear B $net_of(axi_phase_n)
connect held A2 $out(clear)
connect held B $net_of(set_n)
connect held_n A $out(held)
connect next A $net_of(core_reset_n_n)
connect next B $out(held_n)
connect rdata1_n A $net_of(rdata1_next)
connect rdata1 A2 $out(taken_status_n)
connect rdata1 B $out(rdata1_n)
move_pin [$rdata1_flop findITerm D] $out(rdata1)

# The flop: D from the next state, QN is the flag inverted, on the chain between the pair
stitch_flop $flop $first $second $leaf
set flag_n [$block findNet "[$flop getName]_out"]
move_pin [$flop findITerm D] $next
connect held A1 $flag_n
connect rdata1 A1 $flag_n

foreach name $::taken {
    set inst [$block findInst $name]
    if {![string match *sdfh* $name]} { $inst setDoNotTouch 1 }
}
foreach group [lsort -unique [lmap name $::taken { string range $name 0 8 }]] {
    [$block findNet "${group}_tie"] setDoNotTouch 1
}

reroute_touched

check_constraints $build/flag.constraints.rpt
check_supplies 1
check_macros

# The database is saved ahead of extraction, which drops the router's patches.
save_stage flag

# Extracted timing
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build/flag.spef
read_spef $build/flag.spef
foreach corner {ss ff} {
    report_checks -path_delay min_max -scenes $corner -format slack_only
}
report_tns
report_tns -min
report_clock_trunk {ss ff} $build/flag.taps.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $build/flag.paths.rpt
report_checks -path_delay min -scenes ff -group_path_count 5 -fields {slew capacitance fanout} > $build/flag.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/flag.limits.rpt

# The new paths, and the status counters' increment net that the flag loads
foreach pin [list [$flop getName]/D [$flop getName]/SI [$second getName]/SI [$rdata1_flop getName]/D] {
    report_checks -path_delay max -to [get_pins $pin] -format end -scenes ss
    report_checks -path_delay min -to [get_pins $pin] -format end -scenes ff
}
report_checks -path_delay max -through [get_pins [$status_flop getName]/QN] -format end -scenes ss
report_checks -path_delay max -through [get_pins [$status_flop getName]/QN] -scenes ss > $build/flag.status.setup.rpt
report_checks -path_delay max -to [get_pins [$flop getName]/D] -scenes ss > $build/flag.flag.setup.rpt
report_checks -path_delay min -to [get_pins [$flop getName]/D] -scenes ff > $build/flag.flag.hold.rpt
report_checks -path_delay max -to [get_pins [$rdata1_flop getName]/D] -scenes ss > $build/flag.rdata1.setup.rpt
