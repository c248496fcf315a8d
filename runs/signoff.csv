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
svu,bench_waiting_push_spills,5
svu,bench_workload_stall_share,0.2243
svu,cell_area_um2,12637.8
svu,core_area_um2,48037
svu,die_area_um2,49047.1
svu,excepted_endpoints,11264
svu,exceptions,24
svu,hold_slack_ns,0.006014
svu,max_delays_ns,13.05
svu,period_ns,1.25
svu,power_mw,117.855
svu,setup_slack_ns,0.090429
svu,synth_cells,62914
svu,timed_endpoints,68060
svu,wire_length_um,862318
