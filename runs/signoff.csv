name,figure,value
eri_lane,bench_bist_cycles,5197
eri_lane,bench_cycles,175814
eri_lane,bench_fma_utilization_pct,92.86
eri_lane,bench_streams_fma_utilization_pct,88.91
eri_lane,bench_streams_lane_idle_pct,2.5
eri_lane,bench_streams_max_record_wait,11
eri_lane,cell_area_um2,5770.17
eri_lane,core_area_um2,16058.5
eri_lane,die_area_um2,16611.3
eri_lane,excepted_endpoints,0
eri_lane,exceptions,6
eri_lane,hold_slack_ns,0.010921
eri_lane,period_ns,1.111
eri_lane,power_mw,46.1488
eri_lane,setup_slack_ns,0.049281
eri_lane,synth_cells,36523
eri_lane,timed_endpoints,55848
eri_lane,wire_length_um,239758
eri_top,bench_bist_cycles,5197
eri_top,bench_cycles,175814
eri_top,bench_fma_utilization_pct,92.86
eri_top,bench_streams_fma_utilization_pct,88.91
eri_top,bench_streams_lane_idle_pct,2.5
eri_top,bench_streams_max_record_wait,11
eri_top,cell_area_um2,4081.45
eri_top,core_area_um2,98021.1
eri_top,die_area_um2,99848.7
eri_top,excepted_endpoints,406
eri_top,exceptions,14
eri_top,hold_slack_ns,0.013251
eri_top,max_delays_ns,31.111
eri_top,period_ns,1.111
eri_top,power_mw,214.978
eri_top,setup_slack_ns,0
eri_top,synth_cells,18077
eri_top,timed_endpoints,38210
eri_top,wire_length_um,441290
