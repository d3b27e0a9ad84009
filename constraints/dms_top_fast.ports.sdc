# Port budgets of the 0.9 ns grade in functional mode
# The budgets are those of the 1.0 GHz part as absolute times, which do not scale with the
# period (specification, Speed grade 0.9 ns). Shift mode runs at 10 ns and reads the
# released dms_top.ports.sdc.
source /opt/signoff/sdc.tcl

# Boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

set core [at_mean_arrival clk]

# Candidates: 450 ps
set candidates [get_ports {cand0_data[*] cand1_data[*] cand_first}]
set_input_delay {*}$core -max 450 $candidates
set_input_delay {*}$core -min 0 $candidates

# Results and the AXI phase, both registered on clk: 400 ps
set results [get_ports {res_data[*] res_valid res_first res_last res_window[*] axi_phase}]
set_output_delay {*}$core -max 400 $results
set_output_delay {*}$core -min 0 $results

# Core reset: 500 ps
set_input_delay {*}$core -max 500 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# AXI4-Lite: 900 ps each way on aclk, half of its 1.8 ns period
set axi [at_mean_arrival aclk]
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set_input_delay {*}$axi -max 900 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max 900 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

# AXI reset
# s_axi_aresetn can be released while aclk is stopped, so it has no clock of its own and goes
# through a two-flop synchronizer on clk. Its delay is a placeholder on clk; the path to the
# first stage is bounded to one clk period instead, and has no hold check.
set_input_delay -clock clk 0 [get_ports s_axi_aresetn]
set aresetn_capture [get_cells *u_aresetn_sync.capture*]
# Asynchronous release into the synchronizer: bound to one clk period, latency aside.
set_max_delay -ignore_clock_latency -from [get_ports s_axi_aresetn] -to $aresetn_capture $clock_period
# Asynchronous release into the synchronizer: no hold relation to any clock.
set_false_path -hold -from [get_ports s_axi_aresetn] -to $aresetn_capture

# Scan
# scan_en is held in either mode and only has to settle: 200 ps, as at 1.0 GHz. The scan
# ports take the candidates' and results' times.
set_input_delay {*}$core -max 200 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$core -max 450 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 400 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
