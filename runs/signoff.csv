name,figure,value
cache_bank,bench_fetch_rate,1.756
cache_bank,bench_hit_latency,8
cache_bank,bench_reissue_latency,4
cache_bank,cell_area_um2,4926.12
cache_bank,core_area_um2,19296.3
cache_bank,die_area_um2,19916.6
cache_bank,excepted_endpoints,0
cache_bank,exceptions,4
cache_bank,hold_slack_ns,0.009678
cache_bank,period_ns,1.067
cache_bank,power_mw,53.7905
cache_bank,setup_slack_ns,0.001724
cache_bank,synth_cells,25617
cache_bank,timed_endpoints,32140
cache_bank,wire_length_um,275524
node_cache,bench_fetch_rate,1.756
node_cache,bench_hit_latency,8
node_cache,bench_reissue_latency,4
node_cache,cell_area_um2,7443.22
node_cache,core_area_um2,182008
node_cache,die_area_um2,341915
node_cache,excepted_endpoints,204
node_cache,exceptions,16
node_cache,hold_slack_ns,0.01211
node_cache,max_delays_ns,1.067
node_cache,period_ns,1.067
node_cache,power_mw,268.764
node_cache,setup_slack_ns,0.042738
node_cache,synth_cells,21479
node_cache,timed_endpoints,41652
node_cache,wire_length_um,2.35895e+06
ray_state,bench_fetch_rate,1.756
ray_state,bench_hit_latency,8
ray_state,bench_reissue_latency,4
ray_state,cell_area_um2,6913.62
ray_state,core_area_um2,18333.9
ray_state,die_area_um2,18935.4
ray_state,excepted_endpoints,0
ray_state,exceptions,4
ray_state,hold_slack_ns,0.010015
ray_state,period_ns,1.067
ray_state,power_mw,29.9434
ray_state,setup_slack_ns,0.039596
ray_state,synth_cells,38027
ray_state,timed_endpoints,38483
ray_state,wire_length_um,340191
