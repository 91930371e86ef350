name,figure,value
glv_datapath,bench_frame_cycles,64
glv_datapath,bench_latency_cycles,9
glv_datapath,cell_area_um2,558387
glv_datapath,core_area_um2,2.2934e+06
glv_datapath,die_area_um2,2.34101e+06
glv_datapath,excepted_endpoints,5912
glv_datapath,exceptions,7
glv_datapath,hold_slack_ns,0.136577
glv_datapath,max_delays_ns,8
glv_datapath,period_ns,8.68
glv_datapath,power_mw,24.599
glv_datapath,setup_slack_ns,1.17029
glv_datapath,synth_cells,29609
glv_datapath,timed_endpoints,20182
glv_datapath,wire_length_um,2.0502e+06
glv_datapath_128mhz,bench_frame_cycles,64
glv_datapath_128mhz,bench_latency_cycles,9
glv_datapath_128mhz,cell_area_um2,601256
glv_datapath_128mhz,core_area_um2,2.2934e+06
glv_datapath_128mhz,die_area_um2,2.34101e+06
glv_datapath_128mhz,excepted_endpoints,7080
glv_datapath_128mhz,exceptions,9
glv_datapath_128mhz,hold_slack_ns,0.131928
glv_datapath_128mhz,max_delays_ns,8
glv_datapath_128mhz,multicycles,3
glv_datapath_128mhz,period_ns,7.8125
glv_datapath_128mhz,power_mw,29.4715
glv_datapath_128mhz,setup_slack_ns,0.423624
glv_datapath_128mhz,synth_cells,30076
glv_datapath_128mhz,timed_endpoints,20518
glv_datapath_128mhz,wire_length_um,2.01525e+06
glv_datapath_1_6,bench_frame_cycles,64
glv_datapath_1_6,bench_latency_cycles,9
glv_datapath_1_6,cell_area_um2,608308
glv_datapath_1_6,core_area_um2,2.2934e+06
glv_datapath_1_6,die_area_um2,2.34101e+06
glv_datapath_1_6,excepted_endpoints,6216
glv_datapath_1_6,exceptions,7
glv_datapath_1_6,hold_slack_ns,0.136017
glv_datapath_1_6,max_delays_ns,8
glv_datapath_1_6,period_ns,8.68
glv_datapath_1_6,power_mw,27.1817
glv_datapath_1_6,setup_slack_ns,1.04686
glv_datapath_1_6,synth_cells,29801
glv_datapath_1_6,timed_endpoints,20518
glv_datapath_1_6,wire_length_um,2.17721e+06
glv_datapath_dark_columns,bench_frame_cycles,64
glv_datapath_dark_columns,bench_latency_cycles,9
glv_datapath_dark_columns,cell_area_um2,562834
glv_datapath_dark_columns,core_area_um2,2.2934e+06
glv_datapath_dark_columns,die_area_um2,2.34101e+06
glv_datapath_dark_columns,excepted_endpoints,6106
glv_datapath_dark_columns,exceptions,7
glv_datapath_dark_columns,hold_slack_ns,0.133778
glv_datapath_dark_columns,max_delays_ns,8
glv_datapath_dark_columns,period_ns,8.68
glv_datapath_dark_columns,power_mw,24.832
glv_datapath_dark_columns,setup_slack_ns,1.17029
glv_datapath_dark_columns,synth_cells,29697
glv_datapath_dark_columns,timed_endpoints,20380
glv_datapath_dark_columns,wire_length_um,2.06634e+06
glv_datapath_earlier_strips,bench_frame_cycles,64
glv_datapath_earlier_strips,bench_latency_cycles,9
glv_datapath_earlier_strips,cell_area_um2,562861
glv_datapath_earlier_strips,core_area_um2,2.2934e+06
glv_datapath_earlier_strips,die_area_um2,2.34101e+06
glv_datapath_earlier_strips,excepted_endpoints,6106
glv_datapath_earlier_strips,exceptions,7
glv_datapath_earlier_strips,hold_slack_ns,0.133778
glv_datapath_earlier_strips,max_delays_ns,8
glv_datapath_earlier_strips,period_ns,8.68
glv_datapath_earlier_strips,power_mw,24.832
glv_datapath_earlier_strips,setup_slack_ns,1.17029
glv_datapath_earlier_strips,synth_cells,29646
glv_datapath_earlier_strips,timed_endpoints,20380
glv_datapath_earlier_strips,wire_length_um,2.06642e+06
glv_datapath_fill,bench_frame_cycles,64
glv_datapath_fill,bench_latency_cycles,9
glv_datapath_fill,cell_area_um2,579381
glv_datapath_fill,core_area_um2,2.2934e+06
glv_datapath_fill,die_area_um2,2.34101e+06
glv_datapath_fill,excepted_endpoints,6106
glv_datapath_fill,exceptions,7
glv_datapath_fill,hold_slack_ns,0.13291
glv_datapath_fill,max_delays_ns,8
glv_datapath_fill,period_ns,8.68
glv_datapath_fill,power_mw,26.092
glv_datapath_fill,setup_slack_ns,1.1403
glv_datapath_fill,synth_cells,35635
glv_datapath_fill,timed_endpoints,20518
glv_datapath_fill,wire_length_um,2.0943e+06
glv_datapath_fill_trial,bench_frame_cycles,64
glv_datapath_fill_trial,bench_latency_cycles,9
glv_datapath_fill_trial,cell_area_um2,579362
glv_datapath_fill_trial,core_area_um2,2.2934e+06
glv_datapath_fill_trial,die_area_um2,2.34101e+06
glv_datapath_fill_trial,excepted_endpoints,6108
glv_datapath_fill_trial,exceptions,7
glv_datapath_fill_trial,hold_slack_ns,0.13291
glv_datapath_fill_trial,max_delays_ns,8
glv_datapath_fill_trial,period_ns,8.68
glv_datapath_fill_trial,power_mw,26.0929
glv_datapath_fill_trial,setup_slack_ns,1.14105
glv_datapath_fill_trial,synth_cells,29646
glv_datapath_fill_trial,timed_endpoints,20522
glv_datapath_fill_trial,wire_length_um,2.09455e+06
glv_datapath_spare_cells,bench_frame_cycles,64
glv_datapath_spare_cells,bench_latency_cycles,9
glv_datapath_spare_cells,cell_area_um2,579381
glv_datapath_spare_cells,core_area_um2,2.2934e+06
glv_datapath_spare_cells,die_area_um2,2.34101e+06
glv_datapath_spare_cells,excepted_endpoints,6106
glv_datapath_spare_cells,exceptions,7
glv_datapath_spare_cells,hold_slack_ns,0.13291
glv_datapath_spare_cells,max_delays_ns,8
glv_datapath_spare_cells,period_ns,8.68
glv_datapath_spare_cells,power_mw,26.092
glv_datapath_spare_cells,setup_slack_ns,1.1403
glv_datapath_spare_cells,synth_cells,35635
glv_datapath_spare_cells,timed_endpoints,20518
glv_datapath_spare_cells,wire_length_um,2.0943e+06
glv_datapath_spare_trial,bench_frame_cycles,64
glv_datapath_spare_trial,bench_latency_cycles,9
glv_datapath_spare_trial,cell_area_um2,579362
glv_datapath_spare_trial,core_area_um2,2.2934e+06
glv_datapath_spare_trial,die_area_um2,2.34101e+06
glv_datapath_spare_trial,excepted_endpoints,6108
glv_datapath_spare_trial,exceptions,7
glv_datapath_spare_trial,hold_slack_ns,0.13291
glv_datapath_spare_trial,max_delays_ns,8
glv_datapath_spare_trial,period_ns,8.68
glv_datapath_spare_trial,power_mw,26.0924
glv_datapath_spare_trial,setup_slack_ns,1.14105
glv_datapath_spare_trial,synth_cells,29646
glv_datapath_spare_trial,timed_endpoints,20522
glv_datapath_spare_trial,wire_length_um,2.09456e+06
glv_datapath_tick_seen,bench_frame_cycles,64
glv_datapath_tick_seen,bench_latency_cycles,9
glv_datapath_tick_seen,cell_area_um2,579381
glv_datapath_tick_seen,core_area_um2,2.2934e+06
glv_datapath_tick_seen,die_area_um2,2.34101e+06
glv_datapath_tick_seen,excepted_endpoints,6112
glv_datapath_tick_seen,exceptions,7
glv_datapath_tick_seen,hold_slack_ns,0.132844
glv_datapath_tick_seen,max_delays_ns,8
glv_datapath_tick_seen,period_ns,8.68
glv_datapath_tick_seen,power_mw,26.0936
glv_datapath_tick_seen,setup_slack_ns,1.1403
glv_datapath_tick_seen,synth_cells,29844
glv_datapath_tick_seen,timed_endpoints,20522
glv_datapath_tick_seen,wire_length_um,2.09884e+06
