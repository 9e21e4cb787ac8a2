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
