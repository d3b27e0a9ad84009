set clock_period 10000
source [file join [file dirname [info script]] dms_tile.clock.sdc]

# Shift mode holds scan_en high: flops take SI and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] dms_tile.ports.sdc]
