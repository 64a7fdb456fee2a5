name,figure,value
sf_cluster,bench_accepts_per_kcycle,2000
sf_cluster,bench_cycles,40481
sf_cluster,bench_dac_uniform_accepts_per_kcycle,2000
sf_cluster,bench_dac_west_accepts_per_kcycle,1963
sf_cluster,bench_far_min_slice_per_kcycle,773
sf_cluster,cell_area_um2,13965.1
sf_cluster,core_area_um2,44562.9
sf_cluster,die_area_um2,315075
sf_cluster,excepted_endpoints,130
sf_cluster,exceptions,15
sf_cluster,hold_slack_ns,5.9e-05
sf_cluster,max_delays_ns,1.237
sf_cluster,period_ns,0.937
sf_cluster,power_mw,604.362
sf_cluster,setup_slack_ns,0.005356
sf_cluster,synth_cells,57192
sf_cluster,timed_endpoints,88531
sf_cluster,wire_length_um,1.16625e+06
sf_slice,bench_cycles,7050
sf_slice,bench_lookup_latency_max,6
sf_slice,bench_one_bank_lookups_per_kcycle,500
sf_slice,bench_slice_lookups_per_kcycle,500
sf_slice,bench_two_bank_lookups_per_kcycle,1000
sf_slice,cell_area_um2,8468.05
sf_slice,core_area_um2,29857.8
sf_slice,die_area_um2,30616
sf_slice,excepted_endpoints,0
sf_slice,exceptions,4
sf_slice,hold_slack_ns,0.005117
sf_slice,period_ns,0.937
sf_slice,power_mw,71.2339
sf_slice,setup_slack_ns,0.002072
sf_slice,synth_cells,42557
sf_slice,timed_endpoints,43480
sf_slice,wire_length_um,512274
