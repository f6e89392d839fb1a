name,figure,value
borax_cluster,bench_heavy_traffic_end_ns,8141.46
borax_cluster,bench_heavy_traffic_start_ns,5868.96
borax_cluster,bench_hit_latency_cycles,11
borax_cluster,bench_sustained_lookups_per_cycle,3.156
borax_cluster,cell_area_um2,7386.62
borax_cluster,core_area_um2,90151.3
borax_cluster,die_area_um2,90151.3
borax_cluster,excepted_endpoints,12288
borax_cluster,exceptions,17
borax_cluster,hold_slack_ns,0.008924
borax_cluster,max_delays_ns,3.909
borax_cluster,multicycles,3
borax_cluster,period_ns,0.909
borax_cluster,power_mw,154.508
borax_cluster,setup_slack_ns,0.022711
borax_cluster,synth_cells,34609
borax_cluster,timed_endpoints,59326
borax_cluster,wire_length_um,495189
borax_cluster_metal_eco,bench_hit_latency_cycles,11
borax_cluster_metal_eco,bench_sustained_lookups_per_cycle,3.156
borax_cluster_metal_eco,cell_area_um2,7425.89
borax_cluster_metal_eco,core_area_um2,90151.3
borax_cluster_metal_eco,die_area_um2,90151.3
borax_cluster_metal_eco,excepted_endpoints,12288
borax_cluster_metal_eco,exceptions,17
borax_cluster_metal_eco,hold_slack_ns,0.0074
borax_cluster_metal_eco,max_delays_ns,3.909
borax_cluster_metal_eco,multicycles,3
borax_cluster_metal_eco,period_ns,0.909
borax_cluster_metal_eco,power_mw,143.107
borax_cluster_metal_eco,setup_slack_ns,0.019092
borax_cluster_metal_eco,synth_cells,34609
borax_cluster_metal_eco,timed_endpoints,59326
borax_cluster_metal_eco,wire_length_um,488318
borax_shard,bench_hit_latency_cycles,6
borax_shard,cell_area_um2,3365.08
borax_shard,core_area_um2,16448.1
borax_shard,die_area_um2,17006.8
borax_shard,excepted_endpoints,4
borax_shard,exceptions,5
borax_shard,hold_slack_ns,0.008719
borax_shard,max_delays_ns,5.909
borax_shard,period_ns,0.909
borax_shard,power_mw,29.6072
borax_shard,setup_slack_ns,0.025769
borax_shard,synth_cells,15744
borax_shard,timed_endpoints,26587
borax_shard,wire_length_um,168853
