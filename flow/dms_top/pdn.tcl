# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps
# The strip's rows get M1/M2 rails and M5 straps at the tile's pitch. M6 straps cross the
# tiles' M5 straps, and M7 straps, which are the block's supply pins, run over both. An M6
# pair takes 0.67 um of every 5.4 um, so each channel keeps room for the clock trunk on M6.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.54
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 2.7
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen sets the M6 to M7 cuts 34 nm apart, and the deck wants 45 nm.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# Tiles
# Each tile's M5 straps, its supply pins, take vias from the top's M6 straps above them.
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells dms_tile
add_pdn_connect -grid tiles -layers {M5 M6}
pdngen
