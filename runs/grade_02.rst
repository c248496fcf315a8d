Grade 1.0 GHz: register-file grid, signed off
=============================================

``runs/grade_01.rst`` left the grade with every check passing but ``ir``,
whose worst points were the register files. ``flow/pdn_1g.tcl`` keeps the
grid of ``svu`` and puts the five register files (the two staging macros,
the depth table and the two translation tables) on a grid of their own:
M5 straps every 1.08 um in place of 2.16, and M6 and M7 straps every
2.7 um joined to the M8 mesh. The feed points, the M8 and M9 straps and
the macro places did not change. Cutting the drop in the stack over the
macros cost no macro move, so the spill staging macro stays beside the
AXI pins.

We rebuilt the grade with ``make final-1g`` (6 threads, the same routed
layout as at 8), first in a scratch folder for ``--only
power,ir,slack,electrical,drc``, and then in ``build/svu_1g`` for the
recorded run ``signoff run signoff/svu_1g.toml -j 6 --record`` on commit
c2d26b3. The router reported 132 points where an M5 strap of the new grid
misses an M4 pin (PDN-0110) and placed the rest.

::

   PASS  frozen       3 of 3 items passed
   PASS  slack        45 of 45 items passed
   PASS  power        5 of 5 items passed, 1273 s
   PASS  ir           2 of 2 items passed, 1464 s
   PASS  drc          3 of 3 items passed, 2135 s
   PASS  goals        9 of 9 items passed, 0 s
   N/A   record       29 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS svu_1g: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``make ir-share-1g`` on the same report::

   PASS VDD drop 1.2736 % (share at most 1.31 %): 1.2736 % (at most 2.17), 8.92 mV at clkbuf_leaf_36_clk_core (167.4, 68.31)

.. list-table:: before and after the register-file grid
   :header-rows: 1

   * - figure
     - grade_01 (grid of svu)
     - grade_02
   * - VSS drop
     - 2.52%, 17.6 mV at the spill staging macro
     - 1.63%, 11.4 mV at ``clkbuf_macro_15`` (13.8, 153.4)
   * - VDD drop
     - 1.51%, 10.5 mV at the spill staging macro
     - 1.27%, 8.92 mV at ``clkbuf_leaf_36_clk_core`` (167.4, 68.3)
   * - power at TT
     - 145.7 mW
     - 145.6 mW
   * - setup, ``func`` at SS
     - +30.8 ps
     - +38.4 ps
   * - hold, ``func`` at FF
     - +5.9 ps
     - +7.7 ps
   * - cell area
     - 13,003 um2
     - 12,976 um2
   * - placed cells
     - 87,460
     - 87,283

The worst points of both rails moved off the register files to clock
buffers. VDD keeps 0.04% (0.25 mV) under its share, so a change of the
workload or of the landings can take it over. The clock pin slew was 54.3
ps at TT (at most 60), the port skew 22.2 ps at SS (``clk_core``, at most
50), and router violations 0. Every setup and hold slack was met by the
flow alone, so no ECO stage was run on the routed database.

This layout, like that of ``runs/grade_01.rst``, held about 26,000 RVT
and xp cells from the flow's floorplan repair, and ``make scan-shift-1g``
failed on it, having no model for them (``no model for
AND2x2_ASAP7_75t_R, ...``). ``runs/grade_03.rst`` builds the grade again
with the bar list applied before that repair.

The other own checks of the grade on this layout: ``make check-floorplan-1g``
passed (SLVT 11.7% of the placed cells), ``make withdrawn-1g`` found no
withdrawn cell in the synthesized or the routed netlist, and ``make
equiv-1g`` proved the placed netlist equal to the RTL.
