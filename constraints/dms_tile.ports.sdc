source /opt/signoff/sdc.tcl

# Boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Every port is one channel hop from a register of the next tile or of the top, so each
# side keeps 60% of the period for that hop and 40% for its own logic.
set hop [expr {0.6 * $clock_period}]
set core [at_mean_arrival clk]

# Chain inputs, west edge
set chain_inputs [get_ports {in_cand[*] in_first in_pair[*] in_cfg[*] in_cfg_valid in_cfg_apply}]
set_input_delay {*}$core -max $hop $chain_inputs
set_input_delay {*}$core -min 0 $chain_inputs

# Chain outputs, east edge
set chain_outputs [get_ports {out_cand[*] out_first out_pair[*] out_cfg[*] out_cfg_valid out_cfg_apply}]
set_output_delay {*}$core -max $hop $chain_outputs
set_output_delay {*}$core -min 0 $chain_outputs

# Reset, tile number and scan enable, north edge
set control_inputs [get_ports {rst_n tile_index[*] scan_en}]
set_input_delay {*}$core -max $hop $control_inputs
set_input_delay {*}$core -min 0 $control_inputs

# Scan chains
set_input_delay {*}$core -max $hop [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max $hop [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
