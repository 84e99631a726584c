# Functional mode: core clock at 120 MHz, ring clock at 30 MHz
source /opt/signoff/sdc.tcl

set core_period 8.33
set ring_period 33.3

# Clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation, 5% either way
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Mode
# Functional mode holds the scan controls low, so the scan muxes pass functional data.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_load 0.040 [get_ports {wave_valid wave_last wave_data[*]}]

# Front end: sample streams and epoch
set core_clock [at_mean_arrival clk]
set front_end_inputs [get_ports {direct_valid direct_i[*] direct_q[*] reflected_valid reflected_i[*] reflected_q[*] epoch}]
set_input_delay {*}$core_clock -max 3.3 $front_end_inputs
set_input_delay {*}$core_clock -min 0.0 $front_end_inputs

# Payload fabric: waveform stream
set_input_delay {*}$core_clock -max 4.2 [get_ports wave_ready]
set_input_delay {*}$core_clock -min 0.0 [get_ports wave_ready]
set_output_delay {*}$core_clock -max 4.2 [get_ports {wave_valid wave_last wave_data[*]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {wave_valid wave_last wave_data[*]}]

# Register ring
set ring_clock [at_mean_arrival ring_clk]
set_input_delay {*}$ring_clock -max 13.3 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_clock -min 0.0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring_clock -max 13.3 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_clock -min 0.0 [get_ports {ring_out_valid ring_out_data[*]}]

# Resets
# Both resets are asserted asynchronously and released through a synchronizer in their own domain,
# so only the synchronizer's flip-flops see the pin. One period bounds the pin's path to them.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $ring_period -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# Scan ports
# They carry no functional data in this mode. They are timed at the same 40% of the period that the
# tester gets in shift mode, so that no endpoint is left unconstrained. Chain 7 runs on ring_clk.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max 3.3 $core_scan_in
set_input_delay {*}$core_clock -min 0.0 $core_scan_in
set_output_delay {*}$core_clock -max 3.3 $core_scan_out
set_output_delay {*}$core_clock -min 0.0 $core_scan_out
set_input_delay {*}$ring_clock -max 13.3 [get_ports {scan_in[7]}]
set_input_delay {*}$ring_clock -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_clock -max 13.3 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_clock -min 0.0 [get_ports {scan_out[7]}]

# Clock domain crossings
# The ring and core clocks are asynchronous. Settings and status cross by four-phase handshakes whose
# data registers hold still for at least two destination cycles, so one core period bounds every path.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
