Low-power revision svu_lp: register gates (lp_02)
=================================================

The second step gates the four register groups that lp_01 picked. Each
gate is a ``svu_clock_gate`` whose enable is the group's whole load
condition, as the review asked for (DR-27):

.. list-table::
   :header-rows: 1

   * - group
     - gates
     - enable
   * - ``u_ctrl.u_xlate.queue`` (1,056 flops)
     - one a pipe
     - ``head_pop | spill_here | pq_valid`` of that pipe, the only cycles in
       which an entry changes
   * - ``r_skid`` of each pipe (88 flops)
     - one a pipe
     - ``!r_main_free && !r_skid_valid``, its load condition in release 1.0
   * - ``skid_pop``, ``skid_ctx``, ``skid_entry`` of each pipe
     - one a pipe
     - ``!a_load && accept``
   * - ``storage`` of each crossing FIFO
     - one a FIFO, in its write clock
     - ``push``

None of these registers has a reset or a flag loaded every cycle. The patch
adds a ``scan_en`` port to ``svu_cdc_fifo`` for the test enable. The locked
bench passed on the patched RTL, 17 of 17 items, with 3.103 operations a
cycle and a pop latency of 5, and so did its AXI reset test, which resets
the AXI side alone with eight fills held.

The layout was built from commit 1e1e3a0 in a build folder of its own, and
judged as lp_01 was. ``signoff run signoff/svu_lp.toml --only
power,slack,electrical -j 4`` gave:

* power 71.60 mW at TT, 2.59 mW below lp_01.
* setup +108.8 ps at SS and hold +5.3 ps at FF, both met. The scan input
  hold miss of lp_01 did not recur.
* electrical 13 of 13 items passed.

The flow's own final report read setup +96.2 ps and hold +7.8 ps at FF.
The placement is the same as lp_01's at the macros, and the floorplan files
are again those of ``svu``.

Power by group
--------------

Against lp_01 (``scripts/lp_power.py``):

=======================  ======  ======  ======
Group (mW)               Before  After   Change
=======================  ======  ======  ======
Macros, Liberty          6.910   6.906   -0.005
Sequential               8.636   6.585   -2.051
Combinational            2.880   3.025   +0.144
Clock network            3.757   3.081   -0.676
Macros, limits' figures  52.000  52.000  +0.000
Total                    74.184  71.597  -2.587
=======================  ======  ======  ======

Against ``svu`` in the release 1.2 run:

=======================  =======  ======  =======
Group (mW)               Before   After   Change
=======================  =======  ======  =======
Macros, Liberty          50.746   6.906   -43.841
Sequential               8.667    6.585   -2.082
Combinational            2.691    3.025   +0.334
Clock network            3.955    3.081   -0.874
Macros, limits' figures  52.000   52.000  +0.000
Total                    118.060  71.597  -46.463
=======================  =======  ======  =======

The four groups fell from 1.09, 0.36, 0.26 and 0.45 mW to 0.05, 0.08, 0.06
and 0.00 mW, and the clock network by 0.68 mW, since the gated registers'
leaves no longer toggle. Combinational power rose by 0.14 mW, in the gates'
enables and the subtrees that the tree builder put behind the new gates.
The macro clock pins ran as in lp_01.

Largest register groups after the step
--------------------------------------

============================================  =====  =========  ========  ===================  ======================
Register group                                Flops  mW before  mW after  Clock edges a cycle  Output changes a cycle
============================================  =====  =========  ========  ===================  ======================
u_ctrl.g_pipe[].u_pipe.r_main[]               352    0.505      0.519     1.000                0.099
u_ctrl.g_pipe[].u_pipe.g_context[].stack_q[]  6528   0.431      0.426     0.029                0.000
u_crossbar.brsp_data[]                        320    0.380      0.382     1.000                0.048
u_ctrl.u_allocator.free_map[]                 384    0.369      0.368     1.000                0.000
u_ctrl.g_pipe[].u_pipe.a_entry[]              256    0.401      0.326     1.000                0.111
u_ctrl.g_pipe[].u_pipe.rsp_entry[]            256    0.313      0.307     1.000                0.060
g_bank[].u_bank.access_data[]                 768    0.273      0.284     0.180                0.037
u_ctrl.u_spill.fill_q[]                       256    0.262      0.264     1.000                0.000
u_ctrl.u_spill.spill_q[]                      248    0.253      0.255     1.000                0.000
u_axi.held_data[]                             128    0.162      0.165     1.250                0.000
u_axi.axi_wdata[]                             128    0.162      0.163     1.250                0.000
u_ctrl.g_pipe[].u_pipe.a_select[]             128    0.141      0.141     1.000                0.013
u_ctrl.u_spill.busy[]                         128    0.131      0.132     1.000                0.000
u_ctrl.u_spill.choice_candidates[]            128    0.132      0.132     1.000                0.000
u_ctrl.u_spill.spilled[]                      128    0.132      0.132     1.000                0.000
u_regs.cfg_spill_base[]                       108    0.110      0.110     1.000                0.000
u_axi.even_entry[]                            64     0.081      0.081     1.250                0.000
u_ctrl.g_pipe[].u_pipe.r_skid[]               352    0.363      0.077     0.089                0.019
u_ctrl.u_allocator.queue_page[]               72     0.070      0.071     1.000                0.002
u_ctrl.u_spill.spill_stage_wdata[]            64     0.066      0.066     1.000                0.000
u_crossbar.g_requester[].access_select[]      60     0.066      0.066     1.000                0.011
u_ctrl.u_spill.breq_data[]                    64     0.066      0.066     1.000                0.000
u_ctrl.u_spill.hold_data[]                    64     0.065      0.066     1.000                0.000
u_ctrl.g_pipe[].u_pipe.skid_entry[]           256    0.261      0.061     0.094                0.021
============================================  =====  =========  ========  ===================  ======================

Macro inputs on idle cycles
---------------------------

The bank request register of release 1.0 is already clocked only when its
bank is taken, and the table addresses and data come from the queue heads,
which change only when a queue does. The toggle rates of the macros' data,
address and enable pins, summed from the activity of svu's release 1.2
run and of lp_04, are the same in both (bank ``wd_in`` 45,261 and
``addr_in`` 5,237 million edges a second in all, table inputs 2,623, staging
inputs 0), and the macros' switching power is 0.125 mW. No further enable
was added for them.

A scan input hold margin (lp_03)
--------------------------------

Since lp_01 had missed hold at ``scan_in[12]`` by 1.0 ps at FF, we tried
18 ps of hold uncertainty at the clock pins of the 16 flops that the scan
inputs reach, in the clock step, on this layout's placement. The flow's
final report then read -1.8 ps at FF elsewhere, against +7.8 ps without it,
and sign-off had found no scan input miss on this layout. We dropped the
change, and the layout of this run is the one that was signed off.
