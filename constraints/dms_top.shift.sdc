set clock_period 10000
set axi_divided 0
source [file join [file dirname [info script]] dms_top.clock.sdc]

# Shift mode holds scan_en high: flops take SI and every clock gate, the AXI divider's too, is open.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] dms_top.ports.sdc]
