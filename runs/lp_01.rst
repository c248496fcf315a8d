Low-power revision svu_lp: macro clock gates (lp_01)
====================================================

The first layout of ``svu_lp`` was built at commit 3957e0f. The RTL is that
of release 1.0 with ``rtl/svu_lp.patch``, which puts each of the 22 macro
clock pins behind its own ``svu_macro_clock_gate`` (an ICGx5 cell). The
enable of each gate is its port's access in that cycle: ``access`` for a
bank, ``ren`` and ``wen`` for the tables and for each side of the staging
macros, each in its own clock. The test enable is ``scan_en``.

The clock step found the 22 gates by query and hung each one on the leaf of
its own clock nearest to the macro pin, in the place of the released
BUFx6f::

   [INFO FLW-0134] clock tree: 22 macro clock gates taken off their clock nets
   [INFO FLW-0131] clock tree: 0 macro clock pins taken off their clock nets

The floorplan that ``flow/floorplan.py`` wrote from the new netlist was
byte for byte that of ``svu`` (``macros.tcl``, ``floorplan.tcl`` and
``outline.mk``), so the macros stand where they stand in ``svu``.

We judged the step on the routed layout, since the power check extracts
routed wires. ``signoff run signoff/svu_lp.toml --only power,slack,electrical
-j 6`` on it gave:

* power 74.18 mW at TT on the workload, against 118.06 mW for ``svu`` in the
  release 1.2 run. The goal is at most 85 mW.
* setup +76.6 ps at SS (``free_map[289]`` into ``queue_page[40]``).
* hold -1.0 ps at FF, from ``scan_in[12]`` into the scan input of a stack
  flop of pipe 3. Three endpoints missed, by 1.6 ps in all.
* electrical 13 of 13 items passed.

Power by group
--------------

The tables below were written by ``scripts/lp_power.py`` from the
``power/instances.tsv`` and activity of the two runs (before: ``svu``,
release 1.2 run of af705f6; after: this run).

=======================  =======  ======  =======
Group (mW)               Before   After   Change
=======================  =======  ======  =======
Macros, Liberty          50.746   6.910   -43.836
Sequential               8.667    8.636   -0.031
Combinational            2.691    2.880   +0.190
Clock network            3.955    3.757   -0.198
Macros, limits' figures  52.000   52.000  +0.000
Total                    118.060  74.184  -43.876
=======================  =======  ======  =======

The macros' Liberty power fell by 43.8 mW, which is the whole of the saving.
Sequential power did not move, and the clock network, which now holds the
22 gates in the place of 22 buffers, fell by 0.2 mW.

Macro clock pins
----------------

============================================  ==================  =================
Macro clock pin                               Edges before (M/s)  Edges after (M/s)
============================================  ==================  =================
g_bank[0].u_bank.u_ram.u_macro/clk            800.0               90.5
g_bank[10].u_bank.u_ram.u_macro/clk           800.0               51.6
g_bank[11].u_bank.u_ram.u_macro/clk           800.0               51.6
g_bank[1].u_bank.u_ram.u_macro/clk            800.0               330.7
g_bank[2].u_bank.u_ram.u_macro/clk            800.0               241.6
g_bank[3].u_bank.u_ram.u_macro/clk            800.0               51.6
g_bank[4].u_bank.u_ram.u_macro/clk            800.0               51.6
g_bank[5].u_bank.u_ram.u_macro/clk            800.0               51.6
g_bank[6].u_bank.u_ram.u_macro/clk            800.0               99.0
g_bank[7].u_bank.u_ram.u_macro/clk            800.0               316.6
g_bank[8].u_bank.u_ram.u_macro/clk            800.0               246.7
g_bank[9].u_bank.u_ram.u_macro/clk            800.0               51.6
u_axi.u_fill_stage.u_macro/rclk               800.0               0.0
u_axi.u_fill_stage.u_macro/wclk               1000.0              0.0
u_axi.u_spill_stage.u_macro/rclk              1000.0              0.0
u_axi.u_spill_stage.u_macro/wclk              800.0               0.0
u_ctrl.u_spill.u_depth_ram.u_macro/rclk       800.0               0.0
u_ctrl.u_spill.u_depth_ram.u_macro/wclk       800.0               0.0
u_ctrl.u_xlate.g_table[0].u_ram.u_macro/rclk  800.0               12.0
u_ctrl.u_xlate.g_table[0].u_ram.u_macro/wclk  800.0               24.6
u_ctrl.u_xlate.g_table[1].u_ram.u_macro/rclk  800.0               8.1
u_ctrl.u_xlate.g_table[1].u_ram.u_macro/wclk  800.0               21.0
============================================  ==================  =================

=======================================  ======  =====  ======
Macro, Liberty internal (mW)             Before  After  Change
=======================================  ======  =====  ======
g_bank[0].u_bank.u_ram.u_macro           2.153   0.245  -1.909
g_bank[10].u_bank.u_ram.u_macro          2.152   0.139  -2.013
g_bank[11].u_bank.u_ram.u_macro          2.152   0.139  -2.013
g_bank[1].u_bank.u_ram.u_macro           2.155   0.892  -1.262
g_bank[2].u_bank.u_ram.u_macro           2.155   0.653  -1.502
g_bank[3].u_bank.u_ram.u_macro           2.152   0.139  -2.013
g_bank[4].u_bank.u_ram.u_macro           2.152   0.139  -2.013
g_bank[5].u_bank.u_ram.u_macro           2.152   0.139  -2.013
g_bank[6].u_bank.u_ram.u_macro           2.153   0.267  -1.886
g_bank[7].u_bank.u_ram.u_macro           2.155   0.854  -1.300
g_bank[8].u_bank.u_ram.u_macro           2.155   0.666  -1.488
g_bank[9].u_bank.u_ram.u_macro           2.152   0.139  -2.013
u_axi.u_fill_stage.u_macro               4.842   0.000  -4.842
u_axi.u_spill_stage.u_macro              4.842   0.000  -4.842
u_ctrl.u_spill.u_depth_ram.u_macro       4.304   0.000  -4.304
u_ctrl.u_xlate.g_table[0].u_ram.u_macro  4.304   0.099  -4.206
u_ctrl.u_xlate.g_table[1].u_ram.u_macro  4.304   0.078  -4.226
=======================================  ======  =====  ======

Each bank clock now runs only in the cycles that access it. The workload
uses banks 1, 2, 7 and 8 most (250 to 330 million edges a second), and the
staging macros and the depth table not at all, since it has no spill or
fill. The least used banks see 51.6 million edges a second and draw
0.139 mW each.

Register groups
---------------

The largest register groups of this run, with their clock edges and output
changes a cycle, chose the next step:

============================================  =====  =========  ========  ===================  ======================
Register group                                Flops  mW before  mW after  Clock edges a cycle  Output changes a cycle
============================================  =====  =========  ========  ===================  ======================
u_ctrl.u_xlate.queue[]                        1056   1.093      1.089     1.000                0.001
u_ctrl.g_pipe[].u_pipe.r_main[]               352    0.519      0.505     1.000                0.099
u_ctrl.g_pipe[].u_pipe.g_context[].stack_q[]  6528   0.429      0.431     0.029                0.000
u_ctrl.g_pipe[].u_pipe.a_entry[]              256    0.393      0.401     1.000                0.111
u_crossbar.brsp_data[]                        320    0.389      0.380     1.000                0.048
u_ctrl.u_allocator.free_map[]                 384    0.369      0.369     1.000                0.000
u_ctrl.g_pipe[].u_pipe.r_skid[]               352    0.363      0.363     1.000                0.019
u_ctrl.g_pipe[].u_pipe.rsp_entry[]            256    0.314      0.313     1.000                0.060
g_bank[].u_bank.access_data[]                 768    0.271      0.273     0.180                0.037
u_ctrl.u_spill.fill_q[]                       256    0.263      0.262     1.000                0.000
u_ctrl.g_pipe[].u_pipe.skid_entry[]           256    0.262      0.261     1.000                0.021
u_ctrl.u_spill.spill_q[]                      248    0.256      0.253     1.000                0.000
u_axi.u_fill_cmd_fifo.storage[][]             180    0.185      0.185     1.000                0.000
u_axi.u_spill_cmd_fifo.storage[][]            180    0.185      0.185     1.000                0.000
u_axi.held_data[]                             128    0.163      0.162     1.250                0.000
u_axi.axi_wdata[]                             128    0.163      0.162     1.250                0.000
u_ctrl.g_pipe[].u_pipe.a_select[]             128    0.141      0.141     1.000                0.013
u_ctrl.u_spill.choice_candidates[]            128    0.132      0.132     1.000                0.000
u_ctrl.u_spill.spilled[]                      128    0.131      0.132     1.000                0.000
u_ctrl.u_spill.busy[]                         128    0.132      0.131     1.000                0.000
============================================  =====  =========  ========  ===================  ======================

The translation queues (1.09 mW), the crossing FIFOs' entries (0.37 mW for
the two command FIFOs), the pipes' second request register ``r_skid``
(0.36 mW) and the skid register (0.26 mW) are clocked every cycle and change
on under 2% of cycles, and each has a plain load condition. They were gated
in lp_02. ``free_map``, ``fill_q``, ``spill_q``, ``busy``, ``spilled`` and
``choice_candidates`` change as rarely but are written from several
conditions of the allocator and the spill engine, and were left as they
are. ``axi_wdata`` and ``held_data`` load on every idle cycle, so their
enables would not save anything.

Open after this run
-------------------

* The scan input hold miss at FF (-1.0 ps) was not repaired in this layout.
  The flow's own report read +7.1 ps at FF.
