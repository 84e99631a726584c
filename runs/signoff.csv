name,figure,value
correlator,bench_frame_cycles,6144
correlator,bench_inverse_cycles,10350
correlator,cell_area_um2,786747
correlator,core_area_um2,3.31369e+06
correlator,die_area_um2,3.39501e+06
correlator,excepted_endpoints,716
correlator,exceptions,18
correlator,hold_slack_ns,0.056761
correlator,max_delays_ns,81.63
correlator,period_ns,8.33
correlator,power_mw,45.8741
correlator,setup_slack_ns,0.279126
correlator,synth_cells,34592
correlator,timed_endpoints,27976
correlator,wire_length_um,3.81144e+06
correlator_doppler,bench_frame_cycles,6144
correlator_doppler,bench_inverse_cycles,10350
correlator_doppler,cell_area_um2,819686
correlator_doppler,core_area_um2,3.31369e+06
correlator_doppler,die_area_um2,3.39501e+06
correlator_doppler,excepted_endpoints,980
correlator_doppler,exceptions,18
correlator_doppler,hold_slack_ns,0.055218
correlator_doppler,max_delays_ns,81.63
correlator_doppler,period_ns,8.33
correlator_doppler,power_mw,45.8376
correlator_doppler,setup_slack_ns,0.156454
correlator_doppler,synth_cells,38002
correlator_doppler,timed_endpoints,30310
correlator_doppler,wire_length_um,3.86282e+06
correlator_doppler_b1,bench_frame_cycles,6144
correlator_doppler_b1,bench_inverse_cycles,10350
correlator_doppler_b1,cell_area_um2,819686
correlator_doppler_b1,core_area_um2,3.31369e+06
correlator_doppler_b1,die_area_um2,3.39501e+06
correlator_doppler_b1,excepted_endpoints,984
correlator_doppler_b1,exceptions,18
correlator_doppler_b1,hold_slack_ns,0.055218
correlator_doppler_b1,max_delays_ns,81.63
correlator_doppler_b1,period_ns,8.33
correlator_doppler_b1,power_mw,45.8388
correlator_doppler_b1,setup_slack_ns,0.133143
correlator_doppler_b1,synth_cells,37927
correlator_doppler_b1,timed_endpoints,30316
correlator_doppler_b1,wire_length_um,3.86736e+06
