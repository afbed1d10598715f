name,figure,value
cache_bank,bench_fetch_rate,1.748
cache_bank,bench_hit_latency,8
cache_bank,bench_reissue_latency,4
cache_bank,cell_area_um2,4975.79
cache_bank,core_area_um2,19296.3
cache_bank,die_area_um2,19916.6
cache_bank,excepted_endpoints,0
cache_bank,exceptions,4
cache_bank,hold_slack_ns,0.010293
cache_bank,period_ns,1.067
cache_bank,power_mw,54.1523
cache_bank,setup_slack_ns,0.012016
cache_bank,synth_cells,25911
cache_bank,timed_endpoints,32140
cache_bank,wire_length_um,272083
node_cache,bench_fetch_rate,1.748
node_cache,bench_hit_latency,8
node_cache,bench_reissue_latency,4
node_cache,cell_area_um2,7755.99
node_cache,core_area_um2,182008
node_cache,die_area_um2,341915
node_cache,excepted_endpoints,208
node_cache,exceptions,16
node_cache,hold_slack_ns,0.009621
node_cache,max_delays_ns,1.067
node_cache,period_ns,1.067
node_cache,power_mw,269.574
node_cache,setup_slack_ns,0.032192
node_cache,synth_cells,21022
node_cache,timed_endpoints,41380
node_cache,wire_length_um,2.39755e+06
node_cache_eco,bench_fetch_rate,1.748
node_cache_eco,bench_hit_latency,8
node_cache_eco,bench_reissue_latency,4
node_cache_eco,cell_area_um2,7761.27
node_cache_eco,core_area_um2,182008
node_cache_eco,die_area_um2,341915
node_cache_eco,excepted_endpoints,208
node_cache_eco,exceptions,16
node_cache_eco,hold_slack_ns,0.009621
node_cache_eco,max_delays_ns,1.067
node_cache_eco,period_ns,1.067
node_cache_eco,power_mw,269.954
node_cache_eco,setup_slack_ns,0.032231
node_cache_eco,synth_cells,21022
node_cache_eco,timed_endpoints,41380
node_cache_eco,wire_length_um,2.42049e+06
ray_state,bench_fetch_rate,1.748
ray_state,bench_hit_latency,8
ray_state,bench_reissue_latency,4
ray_state,cell_area_um2,6293.76
ray_state,core_area_um2,17192.2
ray_state,die_area_um2,17771.4
ray_state,excepted_endpoints,0
ray_state,exceptions,4
ray_state,hold_slack_ns,0.009327
ray_state,period_ns,1.067
ray_state,power_mw,28.5111
ray_state,setup_slack_ns,0.046407
ray_state,synth_cells,34066
ray_state,timed_endpoints,35763
ray_state,wire_length_um,294350
