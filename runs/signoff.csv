name,figure,value
haboob_ecr,bench_cycles_per_sample,12
haboob_ecr,bench_latency_symbols,2.652
haboob_ecr,cell_area_um2,980680
haboob_ecr,core_area_um2,3.36865e+06
haboob_ecr,die_area_um2,3.46334e+06
haboob_ecr,excepted_endpoints,607
haboob_ecr,exceptions,21
haboob_ecr,hold_slack_ns,0.019182
haboob_ecr,max_delays_ns,39.5312
haboob_ecr,period_ns,9.11458
haboob_ecr,power_mw,39.2112
haboob_ecr,setup_slack_ns,0.339847
haboob_ecr,synth_cells,42373
haboob_ecr,timed_endpoints,51206
haboob_ecr,wire_length_um,2.68413e+06
