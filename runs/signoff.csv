name,figure,value
eri_lane,bench_bist_cycles,5197
eri_lane,bench_cycles,175252
eri_lane,bench_fma_utilization_pct,93.16
eri_lane,bench_grid_read_waits_after_write_most,6
eri_lane,bench_grid_read_waits_least,5
eri_lane,bench_grid_read_waits_most,5
eri_lane,bench_streams_fma_utilization_pct,89.21
eri_lane,bench_streams_lane_idle_pct,2.49
eri_lane,bench_streams_max_record_wait,11
eri_lane,cell_area_um2,4834.8
eri_lane,core_area_um2,13904.1
eri_lane,die_area_um2,14418.6
eri_lane,excepted_endpoints,0
eri_lane,exceptions,6
eri_lane,hold_slack_ns,0.011644
eri_lane,period_ns,1.111
eri_lane,power_mw,40.2659
eri_lane,setup_slack_ns,0.048363
eri_lane,synth_cells,26423
eri_lane,timed_endpoints,51712
eri_lane,wire_length_um,194066
eri_top,bench_bist_cycles,5197
eri_top,bench_cycles,175252
eri_top,bench_fma_utilization_pct,93.16
eri_top,bench_grid_read_waits_after_write_most,6
eri_top,bench_grid_read_waits_least,5
eri_top,bench_grid_read_waits_most,5
eri_top,bench_streams_fma_utilization_pct,89.21
eri_top,bench_streams_lane_idle_pct,2.49
eri_top,bench_streams_max_record_wait,11
eri_top,cell_area_um2,4525.44
eri_top,core_area_um2,87434.1
eri_top,die_area_um2,89158.3
eri_top,excepted_endpoints,1148
eri_top,exceptions,14
eri_top,hold_slack_ns,0.016515
eri_top,max_delays_ns,31.111
eri_top,period_ns,1.111
eri_top,power_mw,192.621
eri_top,setup_slack_ns,0
eri_top,synth_cells,19419
eri_top,timed_endpoints,41602
eri_top,wire_length_um,442455
eri_top_rev2,bench_bist_cycles,5197
eri_top_rev2,bench_cycles,175252
eri_top_rev2,bench_fma_utilization_pct,93.16
eri_top_rev2,bench_streams_fma_utilization_pct,89.21
eri_top_rev2,bench_streams_lane_idle_pct,2.49
eri_top_rev2,bench_streams_max_record_wait,11
eri_top_rev2,cell_area_um2,4143.58
eri_top_rev2,core_area_um2,87434.1
eri_top_rev2,die_area_um2,89158.3
eri_top_rev2,excepted_endpoints,406
eri_top_rev2,exceptions,14
eri_top_rev2,hold_slack_ns,0.013421
eri_top_rev2,max_delays_ns,31.111
eri_top_rev2,period_ns,1.111
eri_top_rev2,power_mw,191.362
eri_top_rev2,setup_slack_ns,0
eri_top_rev2,synth_cells,18108
eri_top_rev2,timed_endpoints,38210
eri_top_rev2,wire_length_um,427068
