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
