# Setup slack by group of endpoints, and what the worst path of each group is made of
#
#   PG_DB=... PG_SPEF=... PG_SDC=... PG_LEVEL=dms_tile|dms_top [PG_TILE_LIB=...] [PG_TILE_LEF=...]
#   PG_OUT=... openroad -no_splash -exit scripts/path_groups.tcl
#
# Reads a routed database with its extracted parasitics at SS (LVT, RVT and SLVT views, and
# the tile's slow view at the top) and the SDC of one mode. For each group it prints the timed
# and failing endpoints, the worst slack and, on the worst path, the data path's cell delay
# and wire delay, its cells by threshold flavour, and the clock skew between capture and
# launch. An endpoint that is in no group is counted under "other". The script fails when a
# group matches nothing, or when the timer leaves no endpoint timed.

foreach name {PG_DB PG_SPEF PG_SDC PG_LEVEL PG_OUT} {
    if {![info exists ::env($name)]} { error "path_groups: $name is not set" }
}
set kit_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $kit_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
if {[info exists ::env(PG_TILE_LEF)]} { read_lef $::env(PG_TILE_LEF) }
foreach vt {LVT RVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [lindex [lsort [glob $kit_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]] end]
    }
}
if {[info exists ::env(PG_TILE_LIB)]} { read_liberty $::env(PG_TILE_LIB) }
read_db $::env(PG_DB)
read_spef $::env(PG_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PG_SDC)

# Groups by the endpoint's register or port names
if {$::env(PG_LEVEL) eq "dms_tile"} {
    set groups {
        "chain input registers"   {cand_r*/D first_r*/D pair_r*/D cfg_r*/D}
        "lane anchors"            {g_lane*.anchor*/D}
        "lane stage 1"            {g_lane*.stage1_*/D}
        "lane stage 2"            {g_lane*.stage2_*/D}
        "lane stage 3"            {g_lane*.stage3_*/D}
        "lane stage 4"            {g_lane*.stage4_*/D}
        "lane stage 5"            {g_lane*.stage5_*/D}
        "lane stage 6"            {g_lane*.stage6_*/D}
        "lane stage 7"            {g_lane*.stage7_*/D}
        "partner stage"           {u_partner_stage.*/D}
        "window lists"            {u_window_lists.*/D}
        "merge"                   {u_merge.*/D}
        "configuration"           {u_cfg_stage.*/D}
        "chain output registers"  {out_*/D}
        "output ports"            {out_* scan_out*}
    }
} else {
    set groups {
        "candidate buffer"        {u_cand_buffer.*/D}
        "result path"             {u_result.*/D}
        "status counters"         {u_status.*/D}
        "registers"               {u_registers.*/D}
        "AXI slave"               {u_axi_slave.*/D}
        "configuration sender"    {u_cfg_sender.*/D}
        "resets and divider"      {u_reset.*/D u_aresetn_sync.*/D u_clock_divider.*/D u_*reset*/D}
        "tile inputs"             {gen_tile*.u_tile/*}
        "output ports"            {res_* axi_phase s_axi_*ready s_axi_bresp* s_axi_bvalid s_axi_rdata* s_axi_rresp* s_axi_rvalid scan_out*}
    }
}


# The worst path to an endpoint, split into cell delay (output pins), wire delay (input pins
# and ports), the setup time, and the skew (capture clock latency less launch clock latency,
# with the reconvergence credit), in ps.
proc path_parts {end} {
    sta::redirect_string_begin
    report_checks -path_delay max -to $end -fields {input_pin} -digits 2
    set text [sta::redirect_string_end]
    if {![regexp -line {^Startpoint: (\S+)} $text -> start]} { error "path_groups: no path to [get_full_name $end]" }
    set point {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)}
    set part launch
    set cells 0.0
    set wires 0.0
    set launch ""
    set capture ""
    set pessimism 0.0
    set setup ""
    set flavours [dict create L 0 R 0 SL 0]
    foreach line [split $text \n] {
        if {[string match "*data arrival time*" $line]} { set part capture; continue }
        if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock network delay} $line -> delay]} {
            if {$part eq "launch"} { set launch $delay } else { set capture $delay }
            continue
        }
        if {$part eq "launch"} {
            if {![regexp $point $line -> delay time pin cell]} continue
            if {[string match "$start/*" $pin] && [get_property [get_pins $pin] is_clock]} continue
            if {$cell in {in out}} {
                set wires [expr {$wires + $delay}]
            } elseif {[get_property [get_pins $pin] direction] eq "output"} {
                set cells [expr {$cells + $delay}]
                if {[regexp {_(L|R|SL)$} $cell -> flavour]} { dict incr flavours $flavour }
            } else {
                set wires [expr {$wires + $delay}]
            }
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock reconvergence pessimism} $line -> delay]} {
            set pessimism $delay
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+(library setup time|output external delay)} $line -> delay]} {
            set setup [expr {-$delay}]
        }
    }
    if {$launch eq "" || $capture eq "" || $setup eq ""} { error "path_groups: the report to [get_full_name $end] could not be read" }
    return [list $cells $wires $setup [expr {$capture + $pessimism - $launch}] $flavours $start]
}

set out [open $::env(PG_OUT) w]
puts $out [format "%-24s %6s %6s %8s | %7s %7s %7s %7s | %-22s | %s" \
    group timed fail "worst" "cells" "wires" "setup" "skew" "flavours L/R/SL" "worst path"]
set seen {}
set total 0
dict for {name patterns} $groups {
    set ends {}
    foreach pattern $patterns {
        foreach pin [get_pins -quiet $pattern] {
            if {[get_property $pin direction] eq "input"} { lappend ends $pin }
        }
        lappend ends {*}[get_ports -quiet $pattern]
    }
    if {![llength $ends]} { error "path_groups: group '$name' matches no endpoint" }
    set count 0
    set failing 0
    set worst ""
    set worst_end ""
    foreach end $ends {
        set full [get_full_name $end]
        if {[dict exists $seen $full]} continue
        dict set seen $full 1
        set slack [get_property $end slack_max]
        if {$slack > 1e20} continue
        incr count
        if {$slack < 0} { incr failing }
        if {$worst eq "" || $slack < $worst} { set worst $slack; set worst_end $end }
    }
    incr total $count
    if {$worst_end eq ""} {
        puts $out [format "%-24s %6d %6d %8s" $name $count $failing -]
        continue
    }
    # The worst path of the group, from the timer's report with input pins shown
    lassign [path_parts $worst_end] cells wires setup skew flavours start
    puts $out [format "%-24s %6d %6d %8.1f | %7.1f %7.1f %7.1f %7.1f | %-22s | %s to %s" \
        $name $count $failing $worst $cells $wires $setup $skew \
        "[dict get $flavours L]/[dict get $flavours R]/[dict get $flavours SL]" $start [get_full_name $worst_end]]
}

# Register data pins and outputs in no group
set others 0
set other_fail 0
set other_worst ""
foreach end [concat [all_registers -data_pins] [all_outputs]] {
    set full [get_full_name $end]
    if {[dict exists $seen $full]} continue
    set slack [get_property $end slack_max]
    if {$slack > 1e20} continue
    incr others
    if {$slack < 0} { incr other_fail }
    if {$other_worst eq "" || $slack < $other_worst} { set other_worst $slack }
}
puts $out [format "%-24s %6d %6d %8s" other $others $other_fail \
    [expr {$other_worst eq "" ? "-" : [format %.1f $other_worst]}]]
close $out
if {$total == 0} { error "path_groups: no endpoint is timed" }
puts "path_groups: [expr {$total + $others}] endpoints, written to $::env(PG_OUT)"
