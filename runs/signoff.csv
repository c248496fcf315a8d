name,figure,value
svu,bench_abandoned_bursts_reissued,2
svu,bench_borrowed_op_share,0.49
svu,bench_disjoint_ops_per_cycle,4
svu,bench_drained_bursts,2
svu,bench_four_push_spills_0_0,11
svu,bench_four_push_spills_1_64,10
svu,bench_four_push_spills_32_64,14
svu,bench_four_push_spills_376_376,14
svu,bench_ops_per_cycle,3.103
svu,bench_pop_latency_cycles,5
svu,bench_refill_wait_pops,9
svu,bench_spill_errors_kept,2
svu,bench_staging_reuse_fills,4
svu,bench_starved_fill_wait_cycles,83
svu,bench_waiting_push_spills,5
svu,bench_workload_stall_share,0.2243
svu,cell_area_um2,12966.6
svu,core_area_um2,48037
svu,die_area_um2,49047.1
svu,excepted_endpoints,4778
svu,exceptions,24
svu,hold_slack_ns,0.00858
svu,max_delays_ns,13.05
svu,period_ns,1.25
svu,power_mw,118.193
svu,setup_slack_ns,0.062927
svu,synth_cells,64557
svu,timed_endpoints,68478
svu,wire_length_um,931183
svu_1g,bench_abandoned_bursts_reissued,2
svu_1g,bench_borrowed_op_share,0.49
svu_1g,bench_disjoint_ops_per_cycle,4
svu_1g,bench_drained_bursts,2
svu_1g,bench_four_push_spills_0_0,11
svu_1g,bench_four_push_spills_1_64,10
svu_1g,bench_four_push_spills_32_64,14
svu_1g,bench_four_push_spills_376_376,14
svu_1g,bench_ops_per_cycle,3.103
svu_1g,bench_pop_latency_cycles,5
svu_1g,bench_refill_wait_pops,9
svu_1g,bench_spill_errors_kept,2
svu_1g,bench_staging_reuse_fills,4
svu_1g,bench_starved_fill_wait_cycles,83
svu_1g,bench_waiting_push_spills,5
svu_1g,bench_workload_stall_share,0.2243
svu_1g,cell_area_um2,13292.7
svu_1g,core_area_um2,48037
svu_1g,die_area_um2,49047.1
svu_1g,excepted_endpoints,4778
svu_1g,exceptions,24
svu_1g,hold_slack_ns,0.007342
svu_1g,max_delays_ns,11.8
svu_1g,period_ns,1
svu_1g,power_mw,145.89
svu_1g,setup_slack_ns,0.030775
svu_1g,synth_cells,65235
svu_1g,timed_endpoints,68478
svu_1g,wire_length_um,934118
svu_b16,bench_abandoned_bursts_reissued,2
svu_b16,bench_borrowed_op_share,0.491
svu_b16,bench_disjoint_ops_per_cycle,4
svu_b16,bench_drained_bursts,2
svu_b16,bench_four_push_spills_0_0,17
svu_b16,bench_four_push_spills_1_64,0
svu_b16,bench_four_push_spills_32_64,0
svu_b16,bench_four_push_spills_504_504,0
svu_b16,bench_ops_per_cycle,3.364
svu_b16,bench_pop_latency_cycles,5
svu_b16,bench_refill_wait_pops,9
svu_b16,bench_spill_errors_kept,2
svu_b16,bench_staging_reuse_fills,4
svu_b16,bench_starved_fill_wait_cycles,81
svu_b16,bench_workload_stall_share,0.159
svu_b16,cell_area_um2,13805.1
svu_b16,core_area_um2,56770.4
svu_b16,die_area_um2,57868
svu_b16,excepted_endpoints,5034
svu_b16,exceptions,24
svu_b16,hold_slack_ns,0.008433
svu_b16,max_delays_ns,13.05
svu_b16,period_ns,1.25
svu_b16,power_mw,141.897
svu_b16,setup_slack_ns,0.099032
svu_b16,synth_cells,68217
svu_b16,timed_endpoints,70918
svu_b16,wire_length_um,1.00463e+06
svu_eco,bench_abandoned_bursts_reissued,2
svu_eco,bench_borrowed_op_share,0.49
svu_eco,bench_disjoint_ops_per_cycle,4
svu_eco,bench_drained_bursts,2
svu_eco,bench_four_push_spills_0_0,11
svu_eco,bench_four_push_spills_1_64,10
svu_eco,bench_four_push_spills_32_64,14
svu_eco,bench_four_push_spills_376_376,14
svu_eco,bench_ops_per_cycle,3.103
svu_eco,bench_pop_latency_cycles,5
svu_eco,bench_refill_wait_pops,9
svu_eco,bench_spill_errors_kept,2
svu_eco,bench_staging_reuse_fills,4
svu_eco,bench_starved_fill_wait_cycles,83
svu_eco,bench_waiting_push_spills,5
svu_eco,bench_workload_stall_share,0.2243
svu_eco,cell_area_um2,12968.6
svu_eco,core_area_um2,48037
svu_eco,die_area_um2,49047.1
svu_eco,excepted_endpoints,4778
svu_eco,exceptions,24
svu_eco,hold_slack_ns,0.008719
svu_eco,max_delays_ns,13.05
svu_eco,period_ns,1.25
svu_eco,power_mw,118.385
svu_eco,setup_slack_ns,0.04994
svu_eco,synth_cells,86481
svu_eco,timed_endpoints,68478
svu_eco,wire_length_um,931202
svu_lp,bench_abandoned_bursts_reissued,2
svu_lp,bench_borrowed_op_share,0.49
svu_lp,bench_disjoint_ops_per_cycle,4
svu_lp,bench_drained_bursts,2
svu_lp,bench_four_push_spills_0_0,11
svu_lp,bench_four_push_spills_1_64,10
svu_lp,bench_four_push_spills_32_64,14
svu_lp,bench_four_push_spills_376_376,14
svu_lp,bench_ops_per_cycle,3.103
svu_lp,bench_pop_latency_cycles,5
svu_lp,bench_refill_wait_pops,9
svu_lp,bench_spill_errors_kept,2
svu_lp,bench_staging_reuse_fills,4
svu_lp,bench_starved_fill_wait_cycles,83
svu_lp,bench_waiting_push_spills,5
svu_lp,bench_workload_stall_share,0.2243
svu_lp,cell_area_um2,13567.8
svu_lp,core_area_um2,48037
svu_lp,die_area_um2,49047.1
svu_lp,excepted_endpoints,4778
svu_lp,exceptions,24
svu_lp,hold_slack_ns,0.005524
svu_lp,max_delays_ns,13.05
svu_lp,period_ns,1.25
svu_lp,power_mw,71.9832
svu_lp,setup_slack_ns,0.078436
svu_lp,synth_cells,64624
svu_lp,timed_endpoints,68554
svu_lp,wire_length_um,932237
svu_lp_meco,bench_abandoned_bursts_reissued,2
svu_lp_meco,bench_borrowed_op_share,0.49
svu_lp_meco,bench_disjoint_ops_per_cycle,4
svu_lp_meco,bench_drained_bursts,2
svu_lp_meco,bench_four_push_spills_0_0,11
svu_lp_meco,bench_four_push_spills_1_64,10
svu_lp_meco,bench_four_push_spills_32_64,14
svu_lp_meco,bench_four_push_spills_376_376,14
svu_lp_meco,bench_ops_per_cycle,3.103
svu_lp_meco,bench_pop_latency_cycles,5
svu_lp_meco,bench_refill_wait_pops,9
svu_lp_meco,bench_spill_errors_kept,2
svu_lp_meco,bench_staging_reuse_fills,4
svu_lp_meco,bench_starved_fill_wait_cycles,84
svu_lp_meco,bench_waiting_push_spills,5
svu_lp_meco,bench_workload_stall_share,0.2243
svu_lp_meco,cell_area_um2,13567.8
svu_lp_meco,core_area_um2,48037
svu_lp_meco,die_area_um2,49047.1
svu_lp_meco,excepted_endpoints,4778
svu_lp_meco,exceptions,24
svu_lp_meco,hold_slack_ns,0.005557
svu_lp_meco,max_delays_ns,13.05
svu_lp_meco,period_ns,1.25
svu_lp_meco,power_mw,71.9847
svu_lp_meco,setup_slack_ns,0.078448
svu_lp_meco,synth_cells,64337
svu_lp_meco,timed_endpoints,68554
svu_lp_meco,wire_length_um,933113
