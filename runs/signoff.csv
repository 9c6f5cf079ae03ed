name,figure,value
rampion_ctx,bench_hit_latency_cycles,6
rampion_ctx,bench_host_rd_bits_per_cycle,256
rampion_ctx,bench_host_rd_sustained_bits_per_cycle,24.4
rampion_ctx,bench_host_wr_bits_per_cycle,256
rampion_ctx,bench_host_wr_sustained_bits_per_cycle,24.4
rampion_ctx,bench_installs_per_100_cycles,9.5
rampion_ctx,bench_lookup_rate_pct,100
rampion_ctx,bench_lookup_rate_random_pct,50
rampion_ctx,bench_update_rate_pct,100
rampion_ctx,bench_update_rate_random_pct,82
rampion_ctx,cell_area_um2,13902.1
rampion_ctx,core_area_um2,44063.7
rampion_ctx,die_area_um2,44988
rampion_ctx,excepted_endpoints,244
rampion_ctx,exceptions,12
rampion_ctx,hold_slack_ns,0.004087
rampion_ctx,max_delays_ns,1.176
rampion_ctx,period_ns,1.176
rampion_ctx,power_mw,88.8843
rampion_ctx,setup_slack_ns,0.003012
rampion_ctx,synth_cells,81651
rampion_ctx,timed_endpoints,67496
rampion_ctx,wire_length_um,1.00971e+06
