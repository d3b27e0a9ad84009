# Speed grade 0.9 ns: the tile's functional mode at 1.11 GHz. Its chain ports keep the 1.0 GHz
# derivation, 0.6 of the period outside on each side (specification, Speed grade 0.9 ns).
set clock_period 900
source [file join [file dirname [info script]] dms_tile.clock.sdc]

# Functional mode holds scan_en low: flops take D and clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] dms_tile.ports.sdc]
