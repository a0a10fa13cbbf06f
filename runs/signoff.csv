name,figure,value
rrf_core,bench_columns,4
rrf_core,bench_cycles_per_event,931
rrf_core,bench_peak_from_ns,16263
rrf_core,bench_peak_to_ns,18998
rrf_core,cell_area_um2,633605
rrf_core,core_area_um2,1.36071e+06
rrf_core,die_area_um2,7.28485e+06
rrf_core,excepted_endpoints,514
rrf_core,exceptions,13
rrf_core,hold_slack_ns,0.083328
rrf_core,max_delays_ns,6.45
rrf_core,period_ns,6.45
rrf_core,power_mw,209.87
rrf_core,setup_slack_ns,0.041606
rrf_core,synth_cells,31978
rrf_core,throughput_margin_cycles,-186
rrf_core,timed_endpoints,24875
rrf_core,wire_length_um,4.24568e+06
rrf_partition,bench_columns,4
rrf_partition,bench_cycles_per_event,931
rrf_partition,bench_peak_from_ns,16263
rrf_partition,bench_peak_to_ns,18998
rrf_partition,cell_area_um2,591817
rrf_partition,core_area_um2,1.39148e+06
rrf_partition,die_area_um2,1.42322e+06
rrf_partition,excepted_endpoints,0
rrf_partition,exceptions,1
rrf_partition,hold_slack_ns,0.083958
rrf_partition,period_ns,6.45
rrf_partition,power_mw,41.9204
rrf_partition,setup_slack_ns,0.187778
rrf_partition,synth_cells,32893
rrf_partition,timed_endpoints,19674
rrf_partition,wire_length_um,2.29411e+06
