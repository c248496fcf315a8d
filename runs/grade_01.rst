Grade 1.0 GHz: first layout on the grid of svu
==============================================

We synthesized ``svu_1g`` at the grade's clock (``clk_core`` 1,000 ps,
30 ps setup uncertainty) on the updated kit from ``make kit``, with the
RTL, bar list, floorplan script and flow of ``svu``, and laid it out with
``make final-1g`` in the working tree that commit 62b84ac holds (before the
grade's own grid). The
floorplan script wrote the same outline, pins and macro places as for
``svu``, since it places macros from their roles and masters and the pins
from the port list. No macro moved.

Placed timing by part
---------------------

``make placed-parts-1g`` timed the placed layout at SS with ideal clocks,
5% OCV, the grade's uncertainty and wires estimated from the placement,
scan flops and clock gates in. One part was short, where the plan had
expected seven (DR-17). Synthesis at 1.0 GHz took most of the
shortfall that the plan had scaled from the ECO record.

.. list-table:: worst setup endpoint of each part, placed, ``func`` at SS
   :header-rows: 1

   * - part
     - plan at 1.0 GHz (ps)
     - placed (ps)
   * - spilled-depth table write
     - -152.5
     - -13.5
   * - spill and fill engine
     - -134.9
     - +8.4
   * - allocator free-page search
     - -139.4
     - +42.0
   * - translation tables and queues
     - -107.2
     - +102.0
   * - table landing forwarded into stage C (pipe 2)
     - -92.8
     - +106.7
   * - same-context forwarding (pipe 0)
     - -68.6
     - +125.8
   * - far crossbar (pipe 3 to bank 0)
     - +68.8
     - +138.8
   * - pipe logic (pipe 3)
     - -78.4
     - +161.5
   * - worst port path (core reset to ``pipe1_req_ready``)
     - about +30
     - +159.5

The port paths of each pipe at placement were +151.1 to +196.2 ps at the
inputs and +159.5 to +201.4 ps at the outputs. The short path ran from
``u_ctrl.g_pipe[3].u_pipe.tq_valid`` through 28 cells into
``u_ctrl.u_spill.u_depth_ram.u_macro/wdata_in[9]``. The flow's repair
closed it: after the clock tree the flow read +20.7 ps of setup, after
global routing +8.7 ps with no overflow, and after detailed routing +9.0
ps setup and +1.9 ps hold at FF, with no router violation. SLVT cells
were 11.7% of the placed cells (at most 25%).

This layout is not the grade's final one. The flow's floorplan step repairs
setup before any stage has read the bar list, and at 1.0 GHz that repair
swapped in about 27,000 RVT and xp cells, which ``make scan-shift-1g``
later found because the kit has cell models for them only under RVT names
(``runs/grade_03.rst``). Every figure of this record and of
``runs/grade_02.rst`` comes from layouts that hold those cells.

First sign-off run
------------------

``signoff run signoff/svu_1g.toml -j 6`` on that layout::

   PASS  frozen       3 of 3 items passed, 282 s
   PASS  slack        45 of 45 items passed, 589 s
   PASS  sdc          22 of 22 items passed
   FAIL  power        4 of 5 items passed, 1265 s
         fail period/clk_core: the workload test=workload runs clk_core at 1.25 ns, and the mode func signs it off at 1 ns
   ERROR ir           0 of 1 items passed, 1265 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL svu_1g (not signed off): 27 passed; failed: power, ir, record

Setup was +30.8 ps (``u_ctrl.u_spill.round_robin[3]`` into
``u_ctrl.u_spill.setup_slot[2]``, spill and fill engine) and hold +5.9 ps
at FF (``pipe0_req_ctx[6]`` into ``u_ctrl.g_pipe[0].u_pipe.skid_ctx[6]``),
cell area 13,003 um2 and 87,460 placed cells. The ``frozen`` check held
pins, pin order and outline against ``svu``'s routed layout, and ``sdc``
passed with the bounds of one core period at 1,000 ps (DR-19).

The workload ran at the period of ``design.json``, so
``signoff/svu_1g.toml`` now passes ``+period_ns=1.0`` to it. The record
has no row for a level before its first recorded run.

IR on the grid of svu
---------------------

``--only power,ir`` on the same layout with the workload at 1.0 ns gave
145.7 mW and::

   FAIL  ir           1 of 2 items passed, 954 s
         fail drop/VSS: 2.5193 % (at most 2.17), 17.6 mV at u_axi.u_spill_stage.u_macro (19.462, 141.36)
   drop/VDD: 1.5059 % (at most 2.17), 10.5 mV at u_axi.u_spill_stage.u_macro (19.462, 141.36)

Binned over 16 um tiles, only the two staging register files passed
15.2 mV on VSS (17.6 and 15.9 mV); every other tile stayed under 12.7 mV.
On VDD the staging macros read 10.5 and 10.2 mV, and the register files of
the middle band (the depth table and the translation tables) 9.3 mV, all
above the 9.17 mV of the 1.31% share. The spill staging macro lies beside
a VDD landing, yet it had the worst VDD drop, so the loss is in the stack
above its M4 pins and not in the mesh. M5 meets each M4 pin only every
2.16 um, and M7 joins M6 to M8 only every 10.8 um, less than once across
an 8.4 um register file. ``runs/grade_02.rst`` gives the register files a
denser stack.
