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
