# Speed grade 0.9 ns: the layout runs at the functional period with scan_en left free, so that
# placement and repair time the shift paths (QN to SI) too and hold is repaired on them.
set clock_period 900
source [file join [file dirname [info script]] dms_tile.clock.sdc]
source [file join [file dirname [info script]] dms_tile.ports.sdc]
