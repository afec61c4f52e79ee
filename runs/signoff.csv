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
src_slice,cell_area_um2,9761.11
src_slice,core_area_um2,24167.2
src_slice,die_area_um2,24844.1
src_slice,excepted_endpoints,0
src_slice,exceptions,4
src_slice,hold_slack_ns,0.008941
src_slice,period_ns,1.111
src_slice,power_mw,48.6316
src_slice,setup_slack_ns,0.013826
src_slice,synth_cells,43519
src_slice,timed_endpoints,50786
src_slice,wire_length_um,452187
