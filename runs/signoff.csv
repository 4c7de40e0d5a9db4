name,figure,value
exedra_lsh,bench_query_interval_cycles,7.76
exedra_lsh,bench_query_interval_full_cycles,7.683
exedra_lsh,bench_query_interval_full_load_cycles,8
exedra_lsh,bench_query_interval_full_mixed_cycles,7.76
exedra_lsh,bench_query_interval_light_cycles,4.53
exedra_lsh,bench_query_interval_light_mixed_cycles,5.71
exedra_lsh,bench_record_latency_cycles,28
exedra_lsh,bench_workload_from_ns,29706
exedra_lsh,bench_workload_to_ns,171033
exedra_lsh,cell_area_um2,1.21822e+06
exedra_lsh,core_area_um2,7.56034e+06
exedra_lsh,die_area_um2,7.77056e+06
exedra_lsh,excepted_endpoints,5184
exedra_lsh,exceptions,13
exedra_lsh,hold_slack_ns,0.02048
exedra_lsh,max_delays_ns,74.8439
exedra_lsh,period_ns,8.695
exedra_lsh,power_mw,161.506
exedra_lsh,setup_slack_ns,0.428024
exedra_lsh,synth_cells,52415
exedra_lsh,timed_endpoints,54073
exedra_lsh,wire_length_um,5.7513e+06
lsh_table,bench_query_interval_cycles,7.76
lsh_table,bench_query_interval_full_cycles,7.683
lsh_table,bench_query_interval_full_mixed_cycles,7.76
lsh_table,bench_query_interval_light_cycles,4.53
lsh_table,bench_query_interval_light_mixed_cycles,5.71
lsh_table,bench_record_latency_cycles,28
lsh_table,bench_workload_from_ns,29706
lsh_table,bench_workload_to_ns,171033
lsh_table,cell_area_um2,202728
lsh_table,core_area_um2,835578
lsh_table,die_area_um2,850453
lsh_table,excepted_endpoints,0
lsh_table,exceptions,3
lsh_table,hold_slack_ns,0.052602
lsh_table,period_ns,8.695
lsh_table,power_mw,9.79676
lsh_table,setup_slack_ns,0.077125
lsh_table,synth_cells,9584
lsh_table,timed_endpoints,7214
lsh_table,wire_length_um,827826
