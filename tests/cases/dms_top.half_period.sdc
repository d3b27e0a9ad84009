# The top's functional constraints at half the period, which the block cannot meet
set clock_period 500
set axi_divided 1
source constraints/dms_top.clock.sdc
set_case_analysis 0 [get_ports scan_en]
source constraints/dms_top.ports.sdc
