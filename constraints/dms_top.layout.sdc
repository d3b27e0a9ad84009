# The layout runs at the functional period with scan_en left free, so that placement and
# repair time the shift paths (QN to SI) too and hold is repaired on them.
set clock_period 1000
set axi_divided 1
source [file join [file dirname [info script]] dms_top.clock.sdc]
source [file join [file dirname [info script]] dms_top.ports.sdc]
