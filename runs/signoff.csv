name,figure,value
bigfork_ipf,bench_hit_latency_cycles,6
bigfork_ipf,bench_lookups_per_cycle,2
bigfork_ipf,bench_prefetches_per_cycle,1
bigfork_ipf,cell_area_um2,9624.42
bigfork_ipf,core_area_um2,40170.7
bigfork_ipf,die_area_um2,42025
bigfork_ipf,excepted_endpoints,4
bigfork_ipf,exceptions,6
bigfork_ipf,hold_slack_ns,0.003408
bigfork_ipf,max_delays_ns,22.0834
bigfork_ipf,period_ns,1.0417
bigfork_ipf,power_mw,149.276
bigfork_ipf,setup_slack_ns,0.017159
bigfork_ipf,synth_cells,61316
bigfork_ipf,timed_endpoints,40312
bigfork_ipf,wire_length_um,845850
bigfork_ipf_1g0,bench_hit_latency_cycles,6
bigfork_ipf_1g0,bench_lookups_per_cycle,2
bigfork_ipf_1g0,bench_prefetches_per_cycle,1
bigfork_ipf_1g0,cell_area_um2,9624.42
bigfork_ipf_1g0,core_area_um2,40170.7
bigfork_ipf_1g0,die_area_um2,42025
bigfork_ipf_1g0,eco_touched_pct,0
bigfork_ipf_1g0,excepted_endpoints,4
bigfork_ipf_1g0,exceptions,6
bigfork_ipf_1g0,hold_slack_ns,0.000317
bigfork_ipf_1g0,max_delays_ns,22
bigfork_ipf_1g0,period_ns,1
bigfork_ipf_1g0,power_mw,152.923
bigfork_ipf_1g0,setup_slack_ns,0.002098
bigfork_ipf_1g0,synth_cells,61316
bigfork_ipf_1g0,timed_endpoints,40312
bigfork_ipf_1g0,wire_length_um,845850
bigfork_ipf_1g067,bench_hit_latency_cycles,6
bigfork_ipf_1g067,bench_lookups_per_cycle,2
bigfork_ipf_1g067,bench_prefetches_per_cycle,1
bigfork_ipf_1g067,cell_area_um2,9624.42
bigfork_ipf_1g067,core_area_um2,40170.7
bigfork_ipf_1g067,die_area_um2,42025
bigfork_ipf_1g067,eco_touched_pct,0
bigfork_ipf_1g067,excepted_endpoints,4
bigfork_ipf_1g067,exceptions,6
bigfork_ipf_1g067,hold_slack_ns,0.00304
bigfork_ipf_1g067,max_delays_ns,21.875
bigfork_ipf_1g067,period_ns,0.9375
bigfork_ipf_1g067,power_mw,158.911
bigfork_ipf_1g067,setup_slack_ns,0.008535
bigfork_ipf_1g067,synth_cells,61316
bigfork_ipf_1g067,timed_endpoints,40312
bigfork_ipf_1g067,wire_length_um,845850
bigfork_ipf_page,bench_hit_latency_cycles,6
bigfork_ipf_page,bench_lookups_per_cycle,2
bigfork_ipf_page,bench_prefetches_per_cycle,0.9993
bigfork_ipf_page,cell_area_um2,9791.88
bigfork_ipf_page,core_area_um2,40170.7
bigfork_ipf_page,die_area_um2,42025
bigfork_ipf_page,eco_touched_pct,2.31547
bigfork_ipf_page,excepted_endpoints,4
bigfork_ipf_page,exceptions,6
bigfork_ipf_page,hold_slack_ns,0.005512
bigfork_ipf_page,max_delays_ns,22.0834
bigfork_ipf_page,period_ns,1.0417
bigfork_ipf_page,power_mw,149.622
bigfork_ipf_page,setup_slack_ns,0.009743
bigfork_ipf_page,synth_cells,62570
bigfork_ipf_page,timed_endpoints,40312
bigfork_ipf_page,wire_length_um,865979
