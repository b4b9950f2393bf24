name,figure,value
sfn_echo,bench_correlate_cycles,33972
sfn_echo,bench_frame_cycles,71682
sfn_echo,cell_area_um2,1.22569e+06
sfn_echo,core_area_um2,4.14097e+06
sfn_echo,die_area_um2,4.17583e+06
sfn_echo,excepted_endpoints,5172
sfn_echo,exceptions,16
sfn_echo,hold_slack_ns,0.079231
sfn_echo,max_delays_ns,27
sfn_echo,period_ns,7.4
sfn_echo,power_mw,22.8252
sfn_echo,setup_slack_ns,0.431313
sfn_echo,synth_cells,64358
sfn_echo,timed_endpoints,40454
sfn_echo,wire_length_um,5.1486e+06
sfn_echo_revb,bench_correlate_cycles,33972
sfn_echo_revb,bench_frame_cycles,71682
sfn_echo_revb,cell_area_um2,1.22569e+06
sfn_echo_revb,core_area_um2,4.14097e+06
sfn_echo_revb,die_area_um2,4.17583e+06
sfn_echo_revb,excepted_endpoints,5174
sfn_echo_revb,exceptions,16
sfn_echo_revb,hold_slack_ns,0.079231
sfn_echo_revb,max_delays_ns,27
sfn_echo_revb,period_ns,7.4
sfn_echo_revb,power_mw,22.8258
sfn_echo_revb,setup_slack_ns,0.431313
sfn_echo_revb,synth_cells,65555
sfn_echo_revb,timed_endpoints,40460
sfn_echo_revb,wire_length_um,5.15256e+06
