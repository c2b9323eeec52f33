name,figure,value
atu,bench_cycles,11779
atu,bench_hit_latency_cycles,5
atu,bench_hit_throughput_pct,100
atu,cell_area_um2,8600.44
atu,core_area_um2,32630.3
atu,die_area_um2,34041.2
atu,excepted_endpoints,4296
atu,exceptions,10
atu,hold_slack_ns,0.003599
atu,max_delays_ns,0.909
atu,period_ns,0.909
atu,power_mw,63.0277
atu,setup_slack_ns,-0.002092
atu,synth_cells,53190
atu,timed_endpoints,43904
atu,wire_length_um,522148
atu_revb,bench_cycles,11779
atu_revb,bench_hit_latency_cycles,5
atu_revb,bench_hit_throughput_pct,100
atu_revb,cell_area_um2,8653.61
atu_revb,core_area_um2,32630.3
atu_revb,die_area_um2,34041.2
atu_revb,excepted_endpoints,4296
atu_revb,exceptions,10
atu_revb,hold_slack_ns,0.003599
atu_revb,max_delays_ns,0.909
atu_revb,period_ns,0.909
atu_revb,power_mw,64.8796
atu_revb,setup_slack_ns,-0.002098
atu_revb,synth_cells,53190
atu_revb,timed_endpoints,43904
atu_revb,wire_length_um,573545
