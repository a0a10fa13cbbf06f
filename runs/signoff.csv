name,figure,value
rrf_core,bench_columns,4
rrf_core,bench_cycles_per_event,931
rrf_core,bench_peak_from_ns,213085
rrf_core,bench_peak_to_ns,213433
rrf_core,bench_sig_ready_after_rst_n,1
rrf_core,bench_start_to_error_cycles,8
rrf_core,bench_start_to_ready_low_cycles,7
rrf_core,cell_area_um2,633498
rrf_core,core_area_um2,1.36071e+06
rrf_core,die_area_um2,7.28485e+06
rrf_core,excepted_endpoints,548
rrf_core,exceptions,14
rrf_core,hold_slack_ns,0.082686
rrf_core,max_delays_ns,11.2875
rrf_core,period_ns,6.45
rrf_core,power_mw,237.253
rrf_core,setup_slack_ns,0.038557
rrf_core,synth_cells,32019
rrf_core,throughput_margin_cycles,-186
rrf_core,timed_endpoints,24932
rrf_core,wire_length_um,4.22283e+06
rrf_partition,bench_columns,4
rrf_partition,bench_cycles_per_event,931
rrf_partition,bench_peak_from_ns,213085
rrf_partition,bench_peak_to_ns,213433
rrf_partition,bench_sig_ready_after_rst_n,1
rrf_partition,bench_start_to_error_cycles,8
rrf_partition,bench_start_to_ready_low_cycles,7
rrf_partition,cell_area_um2,591841
rrf_partition,core_area_um2,1.39148e+06
rrf_partition,die_area_um2,1.42322e+06
rrf_partition,excepted_endpoints,0
rrf_partition,exceptions,1
rrf_partition,hold_slack_ns,0.091259
rrf_partition,period_ns,6.45
rrf_partition,power_mw,47.1148
rrf_partition,setup_slack_ns,0.194333
rrf_partition,synth_cells,32893
rrf_partition,timed_endpoints,25215
rrf_partition,wire_length_um,2.29422e+06
