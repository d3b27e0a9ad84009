# The read handshake's two-cycle path from s_axi_arvalid into clk, on a hand-off set
#
# The exception holds because axi_phase, low at the clk edge in the middle of an aclk cycle,
# gates the port off every clk register. With the divider's axi_phase register held at 0 by
# case analysis, no timing path may run from the port to a clk register, and without it at
# least one must, or there is nothing to show.
source scripts/checks_lib.tcl

set netlist [input_file GATE_NETLIST]

read_cell_libraries ss
read_liberty [input_file GATE_TILE_LIB]
read_verilog $netlist
link_design dms_top
read_sdc [input_file GATE_SDC]

proc clk_endpoints {} {
    set ends {}
    foreach end [find_timing_paths -from [get_ports s_axi_arvalid] -to [get_clocks clk] -path_delay max \
            -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        lappend ends [get_full_name [[$end path] pin]]
    }
    lsort -unique $ends
}

# The divider's phase register
set phase [get_cells -quiet {u_clock_divider.axi_phase*}]
if {[llength $phase] != 1} {
    fail "gate: [llength $phase] cells match the divider's axi_phase register in $netlist"
    finish "handshake gate"
}
set phase_n [get_pins -quiet [get_full_name $phase]/QN]
if {![llength $phase_n]} {
    fail "gate: the axi_phase register [get_full_name $phase] has no QN"
    finish "handshake gate"
}

# Open: the port reaches the flag
set open [clk_endpoints]
if {![llength $open]} {
    fail "gate: no path from s_axi_arvalid reaches a clk register, so the exception covers nothing"
} else {
    puts "gate: s_axi_arvalid reaches [llength $open] clk register pins: [join $open {, }]"
}

# Gated: axi_phase low, so QN high
set_case_analysis 1 $phase_n
set gated [clk_endpoints]
if {[llength $gated]} {
    fail "gate: with axi_phase at 0, s_axi_arvalid still reaches [join $gated {, }]"
} elseif {[llength $open]} {
    pass "gate: with axi_phase at 0, s_axi_arvalid reaches no clk register"
}
finish "handshake gate"
