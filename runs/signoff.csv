name,figure,value
haboob_ecr,bench_cycles_per_sample,12
haboob_ecr,bench_latency_symbols,2.652
haboob_ecr,cell_area_um2,962365
haboob_ecr,core_area_um2,4.21635e+06
haboob_ecr,die_area_um2,4.3298e+06
haboob_ecr,excepted_endpoints,484
haboob_ecr,exceptions,21
haboob_ecr,hold_slack_ns,0.020879
haboob_ecr,max_delays_ns,39.5312
haboob_ecr,period_ns,9.11458
haboob_ecr,power_mw,40.2948
haboob_ecr,setup_slack_ns,0.213895
haboob_ecr,synth_cells,42224
haboob_ecr,timed_endpoints,50330
haboob_ecr,wire_length_um,2.72986e+06
