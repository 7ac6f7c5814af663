name,figure,value
stb_link,bench_orders_per_kcycle,1000
stb_link,bench_trigger_latency_cycles,15
stb_link,bench_updates_per_kcycle,1000
stb_link,cell_area_um2,6187.26
stb_link,core_area_um2,13586.2
stb_link,die_area_um2,13586.2
stb_link,excepted_endpoints,0
stb_link,exceptions,2
stb_link,hold_slack_ns,0.00297
stb_link,period_ns,1.176
stb_link,power_mw,35.1757
stb_link,setup_slack_ns,0.168465
stb_link,synth_cells,28085
stb_link,timed_endpoints,40470
stb_link,wire_length_um,251475
stb_link_double,bench_orders_per_kcycle,1000
stb_link_double,bench_trigger_latency_cycles,15
stb_link_double,bench_updates_per_kcycle,1000
stb_link_double,cell_area_um2,6187.26
stb_link_double,core_area_um2,13586.2
stb_link_double,die_area_um2,13586.2
stb_link_double,excepted_endpoints,0
stb_link_double,exceptions,2
stb_link_double,hold_slack_ns,0.00297
stb_link_double,period_ns,1.176
stb_link_double,power_mw,35.1977
stb_link_double,setup_slack_ns,0.168465
stb_link_double,synth_cells,28085
stb_link_double,timed_endpoints,40470
stb_link_double,wire_length_um,251475
stb_shard,bench_orders_per_kcycle,1000
stb_shard,bench_trigger_latency_cycles,15
stb_shard,bench_updates_per_kcycle,1000
stb_shard,cell_area_um2,4622.82
stb_shard,core_area_um2,8817.98
stb_shard,die_area_um2,14631.3
stb_shard,excepted_endpoints,0
stb_shard,exceptions,2
stb_shard,hold_slack_ns,0.005606
stb_shard,period_ns,1.176
stb_shard,power_mw,42.2691
stb_shard,setup_slack_ns,0.106875
stb_shard,synth_cells,21520
stb_shard,timed_endpoints,29736
stb_shard,wire_length_um,231190
stb_shard_double,bench_orders_per_kcycle,1000
stb_shard_double,bench_trigger_latency_cycles,15
stb_shard_double,bench_updates_per_kcycle,1000
stb_shard_double,cell_area_um2,5287.54
stb_shard_double,core_area_um2,8817.98
stb_shard_double,die_area_um2,14631.3
stb_shard_double,excepted_endpoints,0
stb_shard_double,exceptions,2
stb_shard_double,hold_slack_ns,0.005294
stb_shard_double,period_ns,1.176
stb_shard_double,power_mw,42.2477
stb_shard_double,setup_slack_ns,0.101442
stb_shard_double,synth_cells,26998
stb_shard_double,timed_endpoints,29784
stb_shard_double,wire_length_um,265869
stb_top,bench_orders_per_kcycle,1000
stb_top,bench_trigger_latency_cycles,15
stb_top,bench_updates_per_kcycle,1000
stb_top,cell_area_um2,3340.73
stb_top,core_area_um2,105821
stb_top,die_area_um2,105821
stb_top,excepted_endpoints,456
stb_top,exceptions,19
stb_top,hold_slack_ns,0.001065
stb_top,max_delays_ns,3.676
stb_top,period_ns,1.176
stb_top,power_mw,209.942
stb_top,setup_slack_ns,0.084552
stb_top,synth_cells,14669
stb_top,timed_endpoints,26528
stb_top,wire_length_um,321385
stb_top_double,bench_orders_per_kcycle,1000
stb_top_double,bench_trigger_latency_cycles,15
stb_top_double,bench_updates_per_kcycle,1000
stb_top_double,cell_area_um2,3340.73
stb_top_double,core_area_um2,105821
stb_top_double,die_area_um2,105821
stb_top_double,excepted_endpoints,456
stb_top_double,exceptions,19
stb_top_double,hold_slack_ns,0.001065
stb_top_double,max_delays_ns,3.676
stb_top_double,period_ns,1.176
stb_top_double,power_mw,210.826
stb_top_double,setup_slack_ns,0.085742
stb_top_double,synth_cells,14669
stb_top_double,timed_endpoints,26536
stb_top_double,wire_length_um,321765
