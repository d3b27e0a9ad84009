set clock_period 1000
set axi_divided 1
source [file join [file dirname [info script]] dms_top.clock.sdc]

# Functional mode holds scan_en low: flops take D and clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] dms_top.ports.sdc]
