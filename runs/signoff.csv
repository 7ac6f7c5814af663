name,figure,value
stb_link,bench_orders_per_kcycle,1000
stb_link,bench_trigger_latency_cycles,15
stb_link,bench_updates_per_kcycle,1000
stb_link,cell_area_um2,6077.19
stb_link,core_area_um2,13586.2
stb_link,die_area_um2,13586.2
stb_link,excepted_endpoints,0
stb_link,exceptions,2
stb_link,hold_slack_ns,0.003146
stb_link,period_ns,1.176
stb_link,power_mw,34.8312
stb_link,setup_slack_ns,0.175178
stb_link,synth_cells,27875
stb_link,timed_endpoints,39844
stb_link,wire_length_um,252904
stb_link_double,bench_orders_per_kcycle,1000
stb_link_double,bench_trigger_latency_cycles,15
stb_link_double,bench_updates_per_kcycle,1000
stb_link_double,cell_area_um2,6146.55
stb_link_double,core_area_um2,13586.2
stb_link_double,die_area_um2,13586.2
stb_link_double,excepted_endpoints,0
stb_link_double,exceptions,2
stb_link_double,hold_slack_ns,0.004946
stb_link_double,period_ns,1.176
stb_link_double,power_mw,35.0769
stb_link_double,setup_slack_ns,0.154573
stb_link_double,synth_cells,28085
stb_link_double,timed_endpoints,40470
stb_link_double,wire_length_um,249901
stb_shard,bench_orders_per_kcycle,1000
stb_shard,bench_trigger_latency_cycles,15
stb_shard,bench_updates_per_kcycle,1000
stb_shard,cell_area_um2,4577.77
stb_shard,core_area_um2,8817.98
stb_shard,die_area_um2,14631.3
stb_shard,excepted_endpoints,0
stb_shard,exceptions,2
stb_shard,hold_slack_ns,0.004752
stb_shard,period_ns,1.176
stb_shard,power_mw,41.9422
stb_shard,setup_slack_ns,0.113217
stb_shard,synth_cells,21439
stb_shard,timed_endpoints,29260
stb_shard,wire_length_um,225668
stb_shard_double,bench_orders_per_kcycle,1000
stb_shard_double,bench_trigger_latency_cycles,15
stb_shard_double,bench_updates_per_kcycle,1000
stb_shard_double,cell_area_um2,5190.9
stb_shard_double,core_area_um2,8817.98
stb_shard_double,die_area_um2,14631.3
stb_shard_double,excepted_endpoints,0
stb_shard_double,exceptions,2
stb_shard_double,hold_slack_ns,0.004501
stb_shard_double,period_ns,1.176
stb_shard_double,power_mw,42.2171
stb_shard_double,setup_slack_ns,0.097455
stb_shard_double,synth_cells,26478
stb_shard_double,timed_endpoints,29784
stb_shard_double,wire_length_um,262618
stb_top,bench_orders_per_kcycle,1000
stb_top,bench_trigger_latency_cycles,15
stb_top,bench_updates_per_kcycle,1000
stb_top,cell_area_um2,3254.59
stb_top,core_area_um2,105821
stb_top,die_area_um2,105821
stb_top,excepted_endpoints,456
stb_top,exceptions,19
stb_top,hold_slack_ns,0.001048
stb_top,max_delays_ns,3.676
stb_top,period_ns,1.176
stb_top,power_mw,209.942
stb_top,setup_slack_ns,0.0847
stb_top,synth_cells,14654
stb_top,timed_endpoints,26528
stb_top,wire_length_um,321092
stb_top_double,bench_orders_per_kcycle,1000
stb_top_double,bench_trigger_latency_cycles,15
stb_top_double,bench_updates_per_kcycle,1000
stb_top_double,cell_area_um2,3256.28
stb_top_double,core_area_um2,105821
stb_top_double,die_area_um2,105821
stb_top_double,excepted_endpoints,456
stb_top_double,exceptions,19
stb_top_double,hold_slack_ns,0.001048
stb_top_double,max_delays_ns,3.676
stb_top_double,period_ns,1.176
stb_top_double,power_mw,210.826
stb_top_double,setup_slack_ns,0.0847
stb_top_double,synth_cells,14654
stb_top_double,timed_endpoints,26536
stb_top_double,wire_length_um,321110
