name,figure,value
gather_engine,bench_cycles,9102
gather_engine,bench_deep_value_latency_cycles,72
gather_engine,bench_leaf_per_cycle,3.813
gather_engine,bench_offset_latency_cycles,25
gather_engine,bench_peak_beats_per_cycle,1
gather_engine,bench_value_latency_cycles,37
gather_engine,cell_area_um2,7011.22
gather_engine,core_area_um2,60536.2
gather_engine,die_area_um2,61644.2
gather_engine,excepted_endpoints,16
gather_engine,exceptions,5
gather_engine,hold_slack_ns,0.002494
gather_engine,max_delays_ns,1.111
gather_engine,period_ns,1.111
gather_engine,power_mw,143.438
gather_engine,setup_slack_ns,0.022099
gather_engine,synth_cells,41251
gather_engine,timed_endpoints,50153
gather_engine,wire_length_um,367461
gather_engine_eco1,bench_cycles,9102
gather_engine_eco1,bench_deep_value_latency_cycles,72
gather_engine_eco1,bench_leaf_per_cycle,3.813
gather_engine_eco1,bench_offset_latency_cycles,25
gather_engine_eco1,bench_peak_beats_per_cycle,1
gather_engine_eco1,bench_value_latency_cycles,37
gather_engine_eco1,cell_area_um2,7209.11
gather_engine_eco1,core_area_um2,60536.2
gather_engine_eco1,die_area_um2,61644.2
gather_engine_eco1,excepted_endpoints,16
gather_engine_eco1,exceptions,6
gather_engine_eco1,hold_slack_ns,0.007846
gather_engine_eco1,max_delays_ns,1.111
gather_engine_eco1,period_ns,1.111
gather_engine_eco1,power_mw,151.841
gather_engine_eco1,setup_slack_ns,0.015371
gather_engine_eco1,synth_cells,51488
gather_engine_eco1,timed_endpoints,40494
gather_engine_eco1,wire_length_um,388323
gather_slice,bench_cycles,9102
gather_slice,bench_deep_value_latency_cycles,72
gather_slice,bench_leaf_per_cycle,3.813
gather_slice,bench_offset_latency_cycles,25
gather_slice,bench_peak_beats_per_cycle,1
gather_slice,bench_value_latency_cycles,37
gather_slice,cell_area_um2,1277.97
gather_slice,core_area_um2,6270.57
gather_slice,die_area_um2,6620.75
gather_slice,excepted_endpoints,0
gather_slice,exceptions,1
gather_slice,hold_slack_ns,0.007624
gather_slice,period_ns,1.111
gather_slice,power_mw,23.5229
gather_slice,setup_slack_ns,0.020839
gather_slice,synth_cells,5594
gather_slice,timed_endpoints,11538
gather_slice,wire_length_um,71591.8
