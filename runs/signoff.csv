name,figure,value
src_slice,bench_cycles,11032
src_slice,bench_hot_rate,1
src_slice,bench_hot_refresh_rate,1
src_slice,bench_idle_end_ns,5847
src_slice,bench_idle_start_ns,2514
src_slice,bench_latency,9
src_slice,bench_uniform_end_ns,12087.5
src_slice,bench_uniform_rate,4
src_slice,bench_uniform_start_ns,3199.5
src_slice,cell_area_um2,10534.5
src_slice,core_area_um2,23591.3
src_slice,die_area_um2,24260.1
src_slice,excepted_endpoints,0
src_slice,exceptions,4
src_slice,hold_slack_ns,0.013696
src_slice,period_ns,1.111
src_slice,power_mw,54.8882
src_slice,setup_slack_ns,0.004581
src_slice,synth_cells,51373
src_slice,timed_endpoints,55870
src_slice,wire_length_um,511726
src_slice_1g,bench_cycles,11198
src_slice_1g,bench_hot_rate,1
src_slice_1g,bench_hot_refresh_rate,1
src_slice_1g,bench_idle_end_ns,5436
src_slice_1g,bench_idle_start_ns,2436
src_slice_1g,bench_latency,9
src_slice_1g,bench_uniform_end_ns,11046
src_slice_1g,bench_uniform_rate,4
src_slice_1g,bench_uniform_start_ns,3046
src_slice_1g,cell_area_um2,11171.5
src_slice_1g,core_area_um2,23591.3
src_slice_1g,die_area_um2,24260.1
src_slice_1g,excepted_endpoints,0
src_slice_1g,exceptions,4
src_slice_1g,hold_slack_ns,0.011941
src_slice_1g,period_ns,1
src_slice_1g,power_mw,47.0803
src_slice_1g,setup_slack_ns,0.011084
src_slice_1g,synth_cells,52122
src_slice_1g,timed_endpoints,58422
src_slice_1g,wire_length_um,593727
src_top,bench_cycles,11032
src_top,bench_hot_rate,1
src_top,bench_hot_refresh_rate,1
src_top,bench_idle_end_ns,5847
src_top,bench_idle_start_ns,2514
src_top,bench_latency,9
src_top,bench_uniform_end_ns,12087.5
src_top,bench_uniform_rate,4
src_top,bench_uniform_start_ns,3199.5
src_top,cell_area_um2,5441.34
src_top,core_area_um2,11692
src_top,die_area_um2,114373
src_top,excepted_endpoints,1708
src_top,exceptions,17
src_top,hold_slack_ns,0.010895
src_top,max_delays_ns,1.111
src_top,period_ns,1.111
src_top,power_mw,259.429
src_top,setup_slack_ns,0.037206
src_top,synth_cells,25896
src_top,timed_endpoints,27278
src_top,wire_length_um,502273
src_top_1g,bench_cycles,11198
src_top_1g,bench_hot_rate,1
src_top_1g,bench_hot_refresh_rate,1
src_top_1g,bench_idle_end_ns,5436
src_top_1g,bench_idle_start_ns,2436
src_top_1g,bench_latency,9
src_top_1g,bench_uniform_end_ns,11046
src_top_1g,bench_uniform_rate,4
src_top_1g,bench_uniform_start_ns,3046
src_top_1g,cell_area_um2,5942.84
src_top_1g,core_area_um2,11692
src_top_1g,die_area_um2,114373
src_top_1g,excepted_endpoints,1708
src_top_1g,exceptions,17
src_top_1g,hold_slack_ns,0.009549
src_top_1g,max_delays_ns,1
src_top_1g,period_ns,1
src_top_1g,power_mw,234.508
src_top_1g,setup_slack_ns,0.009259
src_top_1g,synth_cells,27224
src_top_1g,timed_endpoints,27280
src_top_1g,wire_length_um,706781
