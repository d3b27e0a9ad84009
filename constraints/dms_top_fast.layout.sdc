# Speed grade 0.9 ns: the layout runs at the functional period with scan_en left free, so that
# placement and repair time the shift paths (QN to SI) too and hold is repaired on them.
set clock_period 900
set axi_divided 1
source [file join [file dirname [info script]] dms_top.clock.sdc]

# Read again after the tree, the AXI inputs first drop the second reference added below.
if {[info exists ::axi_inputs_on_clk]} {
    unset_input_delay -clock clk -min $::axi_inputs_on_clk
}

source [file join [file dirname [info script]] dms_top_fast.ports.sdc]

# Hold of the AXI inputs in shift mode
# In shift mode the AXI ports count from the mean arrival of clk, which is some 40 ps earlier
# than that of the AXI registers behind the divider's gate. The layout also times their
# hold against clk, so that repair covers both modes.
set_input_delay {*}$core -min 0 -add_delay $axi_inputs
set ::axi_inputs_on_clk $axi_inputs
