create_clock -name core_clk -period 9.042 [get_ports core_clk]
set_clock_uncertainty -setup 0.27 [get_clocks core_clk]
set_clock_uncertainty -hold 0.04 [get_clocks core_clk]

create_clock -name apb_clk -period 20.0 [get_ports apb_clk]
set_clock_uncertainty -setup 0.6 [get_clocks apb_clk]
set_clock_uncertainty -hold 0.04 [get_clocks apb_clk]

# test inputs are held inactive in functional mode
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]

# reference interface
set core_outside [at_mean_arrival core_clk]
set reference_inputs [get_ports {ref_data* ref_valid}]
set_input_delay {*}$core_outside -max 4.5 $reference_inputs
set_input_delay {*}$core_outside -min 0.0 $reference_inputs
set_output_delay {*}$core_outside -max 4.5 [get_ports ref_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports ref_ready]

# receive interface
set receive_inputs [get_ports {rx_data* rx_valid}]
set_input_delay {*}$core_outside -max 3.6 $receive_inputs
set_input_delay {*}$core_outside -min 0.0 $receive_inputs

# residual interface
set residual_outputs [get_ports {res_data* res_valid}]
set_output_delay {*}$core_outside -max 4.1 $residual_outputs
set_output_delay {*}$core_outside -min 0.0 $residual_outputs

# apb interface
set apb_outside [at_mean_arrival apb_clk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 8.0 $apb_inputs
set_input_delay {*}$apb_outside -min 0.0 $apb_inputs
set_output_delay {*}$apb_outside -max 8.0 $apb_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs

# scan ports at half a period
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max 4.521 $core_scan_in
set_input_delay {*}$core_outside -min 0.0 $core_scan_in
set_output_delay {*}$core_outside -max 4.521 $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out
set_input_delay {*}$apb_outside -max 10.0 [get_ports {scan_in[8]}]
set_input_delay {*}$apb_outside -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$apb_outside -max 10.0 [get_ports {scan_out[8]}]
set_output_delay {*}$apb_outside -min 0.0 [get_ports {scan_out[8]}]

# resets
set core_reset_sync [crossing_registers core_clk *u_core_reset_sync*]
set apb_reset_sync [crossing_registers apb_clk *u_apb_reset_sync*]

# the reset is asserted asynchronously and released through its synchronizer, so only its delay is bounded
set_max_delay 9.042 -ignore_clock_latency -from [get_ports core_rst_n] -to $core_reset_sync
set_false_path -hold -from [get_ports core_rst_n] -to $core_reset_sync

# the apb_clk reset likewise, bounded to one apb_clk period
set_max_delay 20.0 -ignore_clock_latency -from [get_ports apb_rst_n] -to $apb_reset_sync
set_false_path -hold -from [get_ports apb_rst_n] -to $apb_reset_sync
