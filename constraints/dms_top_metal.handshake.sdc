# ARVALID into STATUS.FRAMING_ERROR
# A read clears the flag, a clk register, only where s_axi_arvalid is high at the aclk edge that
# ends the ARREADY cycle, and the clear is gated by axi_phase, which is low at the clk edge in
# the middle of that cycle. The own check check-handshake-gate shows on the hand-off netlist
# that no path runs from the port to a clk register while axi_phase is 0.
# ARVALID into the framing flag's clear: one aclk period, since axi_phase gates it at the middle clk edge.
set_multicycle_path -setup 2 -from [get_ports s_axi_arvalid] -to [get_clocks clk]
# ARVALID into the framing flag's clear: hold stays at the launching edge.
set_multicycle_path -hold 1 -from [get_ports s_axi_arvalid] -to [get_clocks clk]
