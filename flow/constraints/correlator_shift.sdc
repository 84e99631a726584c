# Scan shift mode: both clocks at 25 MHz from the tester
source /opt/signoff/sdc.tcl

set shift_period 40.0

# Clocks
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name ring_clk -period $shift_period [get_ports ring_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation, 5% either way
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Mode
# The tester holds scan_en and test_mode high and both resets released while it shifts.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports ring_rst_n]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_load 0.040 [get_ports {wave_valid wave_last wave_data[*]}]

# Tester ports on the core clock
set core_clock [at_mean_arrival clk]
set core_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] direct_* reflected_* epoch wave_ready}]
set core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] wave_valid wave_last wave_data[*]}]
set_input_delay {*}$core_clock -max 16.0 $core_inputs
set_input_delay {*}$core_clock -min 0.0 $core_inputs
set_output_delay {*}$core_clock -max 16.0 $core_outputs
set_output_delay {*}$core_clock -min 0.0 $core_outputs

# Tester ports on the ring clock
# Chain 7 holds the ring domain's flip-flops.
set ring_clock [at_mean_arrival ring_clk]
set ring_inputs [get_ports {scan_in[7] ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {scan_out[7] ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_clock -max 16.0 $ring_inputs
set_input_delay {*}$ring_clock -min 0.0 $ring_inputs
set_output_delay {*}$ring_clock -max 16.0 $ring_outputs
set_output_delay {*}$ring_clock -min 0.0 $ring_outputs

# Clock domain crossings
# Chains never cross domains, and the functional crossings are handshakes whose data hold still for
# two destination cycles, so one shift period bounds every path between the clocks.
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
