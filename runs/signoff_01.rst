First whole sign-off run
========================

We ran the sign-off command once, whole, on a clean clone of commit 3ed8fa8
at 12 banks: ``make final`` (about 10 minutes with 8 threads) and then
``signoff run signoff/svu.toml`` (about 30 minutes, 16 GB at its peak).
There was no lock folder beside the clone, so ``lock`` was not applicable
there; the landing checks compare it.

Every check passed on its own items except ``clocks`` and ``record``. The
other failures were only pending rows under which nothing failed any more,
because they were written before the layout was routed. The pending list
now holds the clock items and the record.

::

   OPEN  clocks       19 of 22 items passed, 1756 s
         fail port_skew/func/SS/clk_core: 0.074677 ns (at most 0.0625), u_ctrl.g_pipe[1].u_pipe.a_pop$_DFFE_PP_/CLK at 0.3338, mean 0.2591; 5 of 1054 port registers over
         fail slew/func/TT: 188.93 ps (at most 60), u_ctrl.u_xlate.land_index[7]$_DFF_P_/CLK; 357 of 15919 pins over
   PASS  goals        3 of 3 items passed, 0 s
   figures: bench_ops_per_cycle=3.103 bench_disjoint_ops_per_cycle=4 bench_pop_latency_cycles=5 synth_cells=62877
            die_area_um2=49047 cell_area_um2=12606 power_mw=117.65 setup_slack_ns=0.10956 hold_slack_ns=0.004899

==========================  ================
figure                      value
==========================  ================
setup slack, worst mode     +109.6 ps
hold slack, worst mode      +4.9 ps
placed cells                82,382
utilization                 47.0%
power (TT, workload)        117.65 mW
static IR drop              1.34% (9.4 mV)
clock skew                  95.2 ps
port skew, clk_core         74.7 ps
clock pin slew at TT        188.9 ps
==========================  ================

The IR figure was taken with the grid fed over every block pin, because the
configuration had no feed points yet. It is not the drop at the plan's feed
pattern, which comes next. Power and drop rest on the typical-only SRAM
views.
