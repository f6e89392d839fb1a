name,figure,value
borax_shard,bench_hit_latency_cycles,6
borax_shard,cell_area_um2,3447.15
borax_shard,core_area_um2,16241
borax_shard,die_area_um2,16796.2
borax_shard,excepted_endpoints,4
borax_shard,exceptions,5
borax_shard,hold_slack_ns,0.013992
borax_shard,max_delays_ns,5.909
borax_shard,period_ns,0.909
borax_shard,power_mw,44.0251
borax_shard,setup_slack_ns,0.006396
borax_shard,synth_cells,15604
borax_shard,timed_endpoints,26467
borax_shard,wire_length_um,167839
