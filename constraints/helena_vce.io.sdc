source /opt/signoff/sdc.tcl

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

set core_outside [at_mean_arrival core_clk]
set rx_outside [at_mean_arrival rx_clk]
set reg_outside [at_mean_arrival reg_clk]

# pcs receive
set_input_delay {*}$rx_outside -max 3.8 [get_ports {pcs_rx_data[*] pcs_rx_ctrl[*]}]
set_input_delay {*}$rx_outside -min 0.0 [get_ports {pcs_rx_data[*] pcs_rx_ctrl[*]}]

# pcs transmit
set_output_delay {*}$core_outside -max 3.8 [get_ports {pcs_tx_data[*] pcs_tx_ctrl[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {pcs_tx_data[*] pcs_tx_ctrl[*]}]

# crossbar
set xbar_inputs [get_ports {xbar_out_ready xbar_in_valid xbar_in_data[*] xbar_in_sof xbar_in_eof xbar_in_abort xbar_in_vc[*] xbar_in_sof_code[*] xbar_in_eof_code[*]}]
set xbar_outputs [get_ports {xbar_out_valid xbar_out_data[*] xbar_out_sof xbar_out_eof xbar_out_abort xbar_out_vc[*] xbar_out_route[*] xbar_out_sof_code[*] xbar_out_eof_code[*] xbar_in_ready}]
set_input_delay {*}$core_outside -max 4.9 $xbar_inputs
set_input_delay {*}$core_outside -min 0.0 $xbar_inputs
set_output_delay {*}$core_outside -max 4.9 $xbar_outputs
set_output_delay {*}$core_outside -min 0.0 $xbar_outputs

# register port
set_input_delay {*}$reg_outside -max 18.0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$reg_outside -min 0.0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$reg_outside -max 18.0 [get_ports {reg_ack reg_err reg_rdata[*]}]
set_output_delay {*}$reg_outside -min 0.0 [get_ports {reg_ack reg_err reg_rdata[*]}]

# port control
set_output_delay {*}$core_outside -max 4.9 [get_ports {stop_ack link_up}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {stop_ack link_up}]

# test
set_input_delay {*}$core_outside -max $test_budget [get_ports {test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set_input_delay {*}$rx_outside -max $test_budget [get_ports {scan_in[6]}]
set_input_delay {*}$rx_outside -min 0.0 [get_ports {scan_in[6]}]
set_input_delay {*}$reg_outside -max $test_budget [get_ports {scan_in[7]}]
set_input_delay {*}$reg_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$core_outside -max $test_budget [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_output_delay {*}$rx_outside -max $test_budget [get_ports {scan_out[6]}]
set_output_delay {*}$rx_outside -min 0.0 [get_ports {scan_out[6]}]
set_output_delay {*}$reg_outside -max $test_budget [get_ports {scan_out[7]}]
set_output_delay {*}$reg_outside -min 0.0 [get_ports {scan_out[7]}]

# rx to core: FIFO storage read under the synchronized write pointer, the write pointer in Gray code,
# the activity toggle and the rx reset bridge, each bounded to one core period
set_max_delay 9.4 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks core_clk]
# rx to core: synchronized or held, so hold is not checked
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]

# core to rx: the read pointer in Gray code and the link hold reset bridge
set_max_delay 9.4 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk]
# core to rx: synchronized, so hold is not checked
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk]

# reg to core: the request and the address and write data that it holds stable
set_max_delay 9.4 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
# reg to core: synchronized or held, so hold is not checked
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]

# core to reg: the acknowledge and the read data and error that it holds stable
set_max_delay 9.4 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
# core to reg: synchronized or held, so hold is not checked
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]

# Synthesis sets synthesis_resets_timed and times each reset port as an input of its clock,
# with the same 9.4 ns, because registers whose clear is on an exception path get no clock gate.
if {[info exists synthesis_resets_timed] && $synthesis_resets_timed} {
  set_input_delay {*}$core_outside -max 0.0 [get_ports core_rst_n]
  set_input_delay {*}$rx_outside -max 0.0 [get_ports rx_rst_n]
  set_input_delay {*}$reg_outside -max 0.0 [get_ports reg_rst_n]
} else {
  # resets assert asynchronously and release through a synchronizer on their own clock
  set_max_delay 9.4 -ignore_clock_latency -from [get_ports {core_rst_n rx_rst_n reg_rst_n}]
  # resets: asynchronous, so hold is not checked
  set_false_path -hold -from [get_ports {core_rst_n rx_rst_n reg_rst_n}]
}

# stop_req is asynchronous and passes a two-flop synchronizer on the free-running core clock
set_max_delay 9.4 -ignore_clock_latency -from [get_ports stop_req]
# stop_req: asynchronous, so hold is not checked
set_false_path -hold -from [get_ports stop_req]
