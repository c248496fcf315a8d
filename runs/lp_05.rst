Low-power revision svu_lp with spare cells (lp_05)
===================================================

``svu_lp`` now holds 65 groups of 20 spare cells for metal-only fixes. They
are set down after global placement by ``flow/spare_cells.tcl`` and then
legalized, treed and routed with the rest. Three layouts were needed. The
third was signed off with ``signoff run signoff/svu_lp.toml -j 8 --record``
in the main build folder, on the layout that the flow of commit 221b7c0
builds. It took 1,872 s and ended::

   SIGNOFF PASS svu_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``--record`` renewed the level's 29 figures in ``runs/signoff.csv``, as the
plan allows once for the spare cells.

Spare cells
-----------

A group holds two XNOR2x1, one XOR2x1, two NAND2x1, two NOR2x1, one
NAND3x1, one NOR3x1, one AND4x1, one AND2x2, one OR2x2, one AOI22x1, one
OAI22x1, two INVx2, one BUFx4f, one SDFHx1 and its own TIELOx1 and TIEHIx1.
The row grid has a pitch of 30 um, and the control grid a pitch of 15 um
over the boxes that hold the 10th to 90th percentile of the spill engine's,
the allocator's and the register port's cells after global placement
(spill engine 67 to 141 by 44 to 108 um, allocator 127 to 161 by 117 to
152 um, register port 15 to 30 by 97 to 124 um). A grid point inside a
macro halo moves to the nearest spot of a row within half its pitch.
``make check-spares-lp`` on the final DEF::

   pass spare-cell count: within bounds (1300 spare cells with their tie cells, 1.46% of 88847 standard cells, bounds 1.00% to 1.50%, 889 to 1332)
   pass mix: each of the 65 groups holds the 20 planned cells
   pass tied: all 2795 spare-cell inputs, clocks included, are on their group's tie nets
   pass open: all 1170 spare-cell outputs are on no net
   pass distance: largest from a control cell to the nearest group centre within 30.0 um (28.2 um, u_regs.port_addr[2]$_DFF_P_ to spare_g033)
   distance: 28.2 um largest, 12.6 um at the 95th percentile, over 2266 control cells
   SPARES PASS

36 groups stand on the control grid and 29 on the row grid. The largest
distance lies at the register port's address flops, outside its box, which
the row grid covers.

.. image:: ../doc/layout_lp.png
   :width: 500

The final layout with every spare cell marked in white.

Layouts
-------

The first layout showed two faults. The spare check found the spare flop's
clock on no net, since the script tied only pins of signal use, and the
tie repair had given the flop's other three inputs 195 tie cells of their
own. The script now ties clock pins too and marks the tie nets
``dont_touch`` once a group is tied. The layout also missed hold at FF by
9.1 ps at ``wdata_in[19]`` of the spill staging macro, on a 220 um net from
an INVx3 that the global route had seen slower. The flow's final report
gave -13.7 ps there. A repair after routing was added
(``flow/route_eco.tcl``): the resizer's own hold repair at a 5 ps margin
resized 591 cells and added 1,651 buffers for three endpoints, so the stage
buffers each endpoint under the margin alone. With three buffers,
``--only slack,electrical`` read +102.5 ps setup and +5.2 ps hold at FF.

The second layout passed every check but ``clocks``::

   fail slew/func/TT: 78.233 ps (at most 60), u_ctrl.g_pipe[0].u_pipe.a_select[17]$_DFFE_PP_/CLK; 28 of 15920 pins over

The tree builder had given that leaf, 47 by 51 um, a BUFx4f, where lp_04
had a BUFx8 for the same sinks. The repair after routing now gives a tree
buffer the next larger size while its routed net leaves a clock sink above
85 ps at SS, which stands for 60 ps at TT. It resized 17 tree buffers (the
leaf to BUFx8, and the roots of 11 gated trees) and buffered three hold
endpoints. The third layout signed off.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - lp_04 (release 1.3)
     - lp_05
     - change
   * - setup, ``func`` at SS
     - +108.7 ps
     - +91.1 ps (``round_robin[4]`` into ``setup_state[1]``)
     - -17.6 ps, 1.4% of the period
   * - hold at SS / FF
     - +12.2 / +5.3 ps
     - +6.7 / +3.9 ps (FF: ``pipe0_req_entry[25]`` into ``skid_entry[25]``)
     - -5.5 / -1.4 ps
   * - power at TT on the workload
     - 71.60 mW
     - 71.70 mW
     - +0.14%
   * - leakage at TT
     - 2.328 mW
     - 2.332 mW
     - +4 uW
   * - static IR drop, VDD / VSS
     - 0.48 / 0.79%
     - 0.59 / 0.79%
     - VDD +0.11 points, at a tree buffer
   * - clock pin slew at TT
     - 51.5 ps
     - 49.9 ps
     -
   * - port register skew at SS, ``clk_core``
     - 22.2 ps
     - 23.7 ps
     -
   * - placed cells
     - 86,788
     - 88,847
     - +2,059, of which 1,300 spare cells
   * - cell area
     - 12,889 um2
     - 13,135 um2
     - +1.9%
   * - utilization over the L-shaped core
     - 52.7%
     - 52.8%
     -

Setup lost 17.6 ps on the same path, and hold at FF 1.4 ps, both within
the record check's 2% of the period. The setup loss follows from the
control grid, whose groups stand among the spill engine's cells. Power
moved by 0.14% and the recorded drop (VSS) not at all, while VDD's drop
rose from 0.48 to 0.59%, still far under 2.17%. The mutants that survive are those of
lp_04 (14, 28, 90 and 95 in this level's draw).

What was not checked: the spare cells' ``dont_touch`` is not kept in the
DEF, so the spare check does not read it.
