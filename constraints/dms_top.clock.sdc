# Core clock
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# AXI clock
if {$axi_divided} {
    set aclk_gate [get_cells -filter {ref_name =~ ICGx*} *u_aclk_gate*]
    # The divider's clock gate passes every second clk pulse, so aclk is high for the first
    # half of every other clk cycle (edges 1, 2 and 5 of clk), and is generated on its output.
    create_generated_clock -name aclk -source [get_ports clk] -edges {1 2 5} \
        [get_pins -of_objects $aclk_gate -filter {direction == output}]
    set_clock_uncertainty -setup 60 [get_clocks aclk]
    set_clock_uncertainty -hold 10 [get_clocks aclk]
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
