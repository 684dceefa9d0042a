name,figure,value
lltlb_slice,bench_ahb_core_wait_states,6
lltlb_slice,bench_bist_cycles_from_ctrl,5912
lltlb_slice,bench_bist_cycles_from_pin,5860
lltlb_slice,bench_cycles,5956
lltlb_slice,bench_hit_latency_cycles,9
lltlb_slice,bench_hit_lookups_per_kcycle,8000
lltlb_slice,bench_mmt_entries,21
lltlb_slice,bench_random_lookups_per_kcycle,4961
lltlb_slice,bench_workload_end_ns,6747
lltlb_slice,bench_workload_invalidations,128
lltlb_slice,bench_workload_lookups_per_kcycle,4206
lltlb_slice,bench_workload_start_ns,3219
lltlb_slice,bench_workload_walks,120
lltlb_slice,cell_area_um2,5667.11
lltlb_slice,core_area_um2,21468.3
lltlb_slice,die_area_um2,21557.9
lltlb_slice,excepted_endpoints,0
lltlb_slice,exceptions,9
lltlb_slice,hold_slack_ns,0.003706
lltlb_slice,period_ns,1.176
lltlb_slice,power_mw,25.9043
lltlb_slice,setup_slack_ns,0.001049
lltlb_slice,synth_cells,26262
lltlb_slice,timed_endpoints,68258
lltlb_slice,wire_length_um,256392
lltlb_slice-bist,bench_ahb_core_wait_states,6
lltlb_slice-bist,bench_bist_cycles_from_ctrl,5912
lltlb_slice-bist,bench_bist_cycles_from_pin,5860
lltlb_slice-bist,bench_cycles,13715
lltlb_slice-bist,bench_hit_latency_cycles,9
lltlb_slice-bist,bench_hit_lookups_per_kcycle,8000
lltlb_slice-bist,bench_mmt_entries,21
lltlb_slice-bist,bench_random_lookups_per_kcycle,4961
lltlb_slice-bist,bench_workload_end_ns,6747
lltlb_slice-bist,bench_workload_invalidations,128
lltlb_slice-bist,bench_workload_lookups_per_kcycle,4206
lltlb_slice-bist,bench_workload_start_ns,3219
lltlb_slice-bist,bench_workload_walks,120
lltlb_slice-bist,cell_area_um2,5667.11
lltlb_slice-bist,core_area_um2,21468.3
lltlb_slice-bist,die_area_um2,21557.9
lltlb_slice-bist,excepted_endpoints,0
lltlb_slice-bist,exceptions,9
lltlb_slice-bist,hold_slack_ns,0.003706
lltlb_slice-bist,period_ns,1.176
lltlb_slice-bist,power_mw,26.4535
lltlb_slice-bist,setup_slack_ns,0.001049
lltlb_slice-bist,synth_cells,26262
lltlb_slice-bist,timed_endpoints,68258
lltlb_slice-bist,wire_length_um,256392
lltlb_slice-shift,bench_ahb_core_wait_states,6
lltlb_slice-shift,bench_bist_cycles_from_ctrl,5912
lltlb_slice-shift,bench_bist_cycles_from_pin,5860
lltlb_slice-shift,bench_cycles,19108
lltlb_slice-shift,bench_hit_latency_cycles,9
lltlb_slice-shift,bench_hit_lookups_per_kcycle,8000
lltlb_slice-shift,bench_mmt_entries,21
lltlb_slice-shift,bench_random_lookups_per_kcycle,4961
lltlb_slice-shift,bench_workload_end_ns,6747
lltlb_slice-shift,bench_workload_invalidations,128
lltlb_slice-shift,bench_workload_lookups_per_kcycle,4206
lltlb_slice-shift,bench_workload_start_ns,3219
lltlb_slice-shift,bench_workload_walks,120
lltlb_slice-shift,cell_area_um2,5667.11
lltlb_slice-shift,core_area_um2,21468.3
lltlb_slice-shift,die_area_um2,21557.9
lltlb_slice-shift,excepted_endpoints,0
lltlb_slice-shift,exceptions,9
lltlb_slice-shift,hold_slack_ns,0.003706
lltlb_slice-shift,period_ns,1.176
lltlb_slice-shift,power_mw,9.18528
lltlb_slice-shift,setup_slack_ns,0.001049
lltlb_slice-shift,synth_cells,26262
lltlb_slice-shift,timed_endpoints,68258
lltlb_slice-shift,wire_length_um,256392
lltlb_top-func,bench_ahb_core_wait_states,6
lltlb_top-func,bench_bist_cycles_from_ctrl,5912
lltlb_top-func,bench_bist_cycles_from_pin,5860
lltlb_top-func,bench_cycles,5956
lltlb_top-func,bench_hit_latency_cycles,9
lltlb_top-func,bench_hit_lookups_per_kcycle,8000
lltlb_top-func,bench_mmt_entries,21
lltlb_top-func,bench_random_lookups_per_kcycle,4961
lltlb_top-func,bench_workload_end_ns,6747
lltlb_top-func,bench_workload_invalidations,128
lltlb_top-func,bench_workload_lookups_per_kcycle,4206
lltlb_top-func,bench_workload_start_ns,3219
lltlb_top-func,bench_workload_walks,120
lltlb_top-func,cell_area_um2,9059.65
lltlb_top-func,core_area_um2,154404
lltlb_top-func,die_area_um2,246781
lltlb_top-func,excepted_endpoints,1090
lltlb_top-func,exceptions,22
lltlb_top-func,hold_slack_ns,0.00614
lltlb_top-func,max_delays_ns,1
lltlb_top-func,period_ns,1.176
lltlb_top-func,power_mw,216.83
lltlb_top-func,setup_slack_ns,0.009644
lltlb_top-func,synth_cells,27730
lltlb_top-func,timed_endpoints,88940
lltlb_top-func,wire_length_um,1.34041e+06
