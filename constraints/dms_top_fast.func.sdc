# Speed grade 0.9 ns: the top's functional mode, clk at 1.11 GHz and aclk divided from it at
# 1.8 ns. The port budgets are the absolute times of the 1.0 GHz part.
set clock_period 900
set axi_divided 1
source [file join [file dirname [info script]] dms_top.clock.sdc]

# Functional mode holds scan_en low: flops take D and clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] dms_top_fast.ports.sdc]
