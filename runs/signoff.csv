name,figure,value
l2p_bank,bench_groups_per_segment,16
l2p_bank,bench_lock_chain_wait_max,88
l2p_bank,bench_lookup_latency_max,8
l2p_bank,bench_lookups_per_cycle_random,1.76
l2p_bank,bench_update_hold_wait_max,58
l2p_bank,bench_update_interval_max,36
l2p_bank,bench_workload_cycles,2400
l2p_bank,bench_workload_lookups,4800
l2p_bank,bench_workload_updates,50
l2p_bank,cell_area_um2,4024.68
l2p_bank,core_area_um2,22079.6
l2p_bank,die_area_um2,22079.6
l2p_bank,excepted_endpoints,0
l2p_bank,exceptions,2
l2p_bank,hold_slack_ns,0.009194
l2p_bank,period_ns,1.111
l2p_bank,power_mw,24.6192
l2p_bank,setup_slack_ns,0.004129
l2p_bank,synth_cells,16262
l2p_bank,timed_endpoints,27474
l2p_bank,wire_length_um,365878
l2p_top,bench_groups_per_segment,16
l2p_top,bench_lock_chain_wait_max,88
l2p_top,bench_lookup_latency_max,8
l2p_top,bench_lookups_per_cycle_random,1.76
l2p_top,bench_update_hold_wait_max,58
l2p_top,bench_update_interval_max,36
l2p_top,bench_workload_cycles,2400
l2p_top,bench_workload_lookups,4800
l2p_top,bench_workload_updates,50
l2p_top,cell_area_um2,4194.59
l2p_top,core_area_um2,143545
l2p_top,die_area_um2,143545
l2p_top,die_aspect,2.02128
l2p_top,excepted_endpoints,1196
l2p_top,exceptions,8
l2p_top,hold_slack_ns,0.010116
l2p_top,lookups_per_cycle,2
l2p_top,max_delays_ns,1.111
l2p_top,period_ns,1.111
l2p_top,power_mw,109.309
l2p_top,setup_slack_ns,0.010539
l2p_top,synth_cells,15076
l2p_top,timed_endpoints,25554
l2p_top,update_cycles_per_group,2.25
l2p_top,update_rate_ratio,1.02
l2p_top,wire_length_um,834202
l2p_update,bench_groups_per_segment,16
l2p_update,bench_lock_chain_wait_max,88
l2p_update,bench_lookup_latency_max,8
l2p_update,bench_lookups_per_cycle_random,1.76
l2p_update,bench_update_hold_wait_max,58
l2p_update,bench_update_interval_max,36
l2p_update,bench_workload_cycles,2400
l2p_update,bench_workload_lookups,4800
l2p_update,bench_workload_updates,50
l2p_update,cell_area_um2,5134.57
l2p_update,core_area_um2,10165.9
l2p_update,die_area_um2,10165.9
l2p_update,excepted_endpoints,0
l2p_update,exceptions,2
l2p_update,hold_slack_ns,0.009212
l2p_update,period_ns,1.111
l2p_update,power_mw,4.32126
l2p_update,setup_slack_ns,0.012429
l2p_update,synth_cells,23927
l2p_update,timed_endpoints,28002
l2p_update,wire_length_um,326224
l2p_update_b0,bench_groups_per_segment,16
l2p_update_b0,bench_lock_chain_wait_max,110
l2p_update_b0,bench_lookup_latency_max,8
l2p_update_b0,bench_lookups_per_cycle_random,1.76
l2p_update_b0,bench_update_hold_wait_max,55
l2p_update_b0,bench_update_interval_max,36
l2p_update_b0,bench_workload_cycles,2400
l2p_update_b0,bench_workload_lookups,4800
l2p_update_b0,bench_workload_updates,50
l2p_update_b0,cell_area_um2,5162.21
l2p_update_b0,core_area_um2,10165.9
l2p_update_b0,die_area_um2,10165.9
l2p_update_b0,excepted_endpoints,0
l2p_update_b0,exceptions,2
l2p_update_b0,hold_slack_ns,0.010399
l2p_update_b0,period_ns,1.111
l2p_update_b0,power_mw,4.34402
l2p_update_b0,setup_slack_ns,0.010965
l2p_update_b0,synth_cells,24220
l2p_update_b0,timed_endpoints,28002
l2p_update_b0,wire_length_um,334240
