Clock slew, port skew and the feed points
=========================================

The first whole sign-off run (signoff_01) failed two clock items. The
clock pin slew was 188.9 ps at the typical corner against 60 ps, on 357 of
15,919 clock pins, and the port skew of clk_core at SS was 74.7 ps against
62.5 ps. Its drop was judged over every M9 pin, not at the plan's feed
points. We rebuilt that layout from the clock tree on, at the same commit
and netlist, and ran the sign-off checks ``clocks``, ``slack`` and
``electrical``, then ``ir`` and ``grid``, on each new ``final.def``.

Cause
-----

Every clock pin over the limit sat on one of eleven leaf nets that also
carried SRAM clock pins. The flow takes the macro clock pins off the tree
before it is built and hangs each on the leaf whose nearest sink is
closest. A macro clock pin loads 25 fF, as much as 55 flops. One leaf
(``clknet_leaf_143_clk_core``, a BUFx6f) drove the four clock pins of the
two translation tables beside 43 flops, and its registers saw 189 ps of
slew. The same leaves arrived late, and the five port registers over the
skew limit were on them (``u_ctrl.g_pipe[1].u_pipe.a_pop`` the worst, at
334 ps against a mean of 259 ps).

Changes
-------

- Each macro clock pin now has a BUFx6f of its own, placed at the pin and
  fed from the chosen leaf, so the leaf sees one buffer input instead of
  the macro. The tree builder's own estimate at SS fell from 291 ps of
  slew and 199 ps of skew to 89 ps and 123 ps.
- The macro is then clocked one buffer after its leaf. Data into the spill
  staging macro, which needs 50 ps of hold and comes on a long wire, missed
  hold at FF by 6.4 ps (route_09). A hold margin of 20 ps everywhere
  closed it (route_10) with 8,600 more hold buffers. Hold uncertainty of
  18 ps on the macro clock pins alone, 10 ps above the clocks', closed it
  with 920 more (route_11), and the flow keeps that.

Runs
----

=========================  ==========  ==========  ==========  ==========
figure                     signoff_01  route_09    route_10    route_11
=========================  ==========  ==========  ==========  ==========
macro clock buffers        no          yes         yes         yes
hold margin, cells         10 ps       10 ps       20 ps       10 ps
hold margin, macro pins    10 ps       10 ps       20 ps       20 ps
hold buffers               11,725      11,882      20,483      12,802
placed cells               82,382      82,481      91,084      83,444
router violations          0           0           0           0
setup slack                +109.6 ps   +83.9 ps    +101.0 ps   +95.6 ps
hold slack                 +4.9 ps     -6.4 ps     +12.6 ps    +3.5 ps
clock pin slew at TT       188.9 ps    53.0 ps     53.2 ps     52.1 ps
clock pins over 60 ps      357         0           0           0
port skew, clk_core, SS    74.7 ps     40.2 ps     39.6 ps     40.2 ps
clock skew                 95.2 ps     82.3 ps     81.6 ps     83.9 ps
=========================  ==========  ==========  ==========  ==========

Slack and clock figures are sign-off's, the worst over both modes and all
corners. Hold buffers are those of the flow's repairs after the tree and
at global routing. In route_09 every clock item passed, and the three hold
misses were the only failures of the three checks.

Feed points
-----------

``flow/feed_points.py`` reads ``final.def`` and writes the source points
that the sign-off configuration holds under ``[power]``. Each rail lands
on a square grid of 16 um landings at a pitch of 40 um, with the VSS grid
half a pitch off the VDD grid in x and y. A landing must lie wholly inside
the die and outside the notch, and every M9 strap of its rail under it
gets a point every 4 um along the strap. The script stops if a landing has
no strap of its rail beneath it, which it did on a test layout with one
strap a rail.

The parent has not fixed the phase of its grid, and the drop depends on it.
The first points were anchored at the south-west corner (VDD landings from
20 um, VSS from 40 um, in x and y), which left VSS three rows of landings.
We then centred both grids on the die, which gives each rail four rows,
and the configuration holds the centred points. Their nearest VSS landing
lies 27 um east and 13 um south of the spill staging macro's worst point,
and the VSS drop there is over the limit.

==================  ============  ============  ============  ============
figure              every M9 pin  anchored      centred       centred
==================  ============  ============  ============  ============
layout              signoff_01    route_09      route_10      route_11
landings, VDD       none          28            26            26
landings, VSS       none          19            24            24
drop VDD            1.18%         1.43%         2.01%         2.01%
drop VSS            1.34%         2.70%         3.31%         3.31%
==================  ============  ============  ============  ============

The limit is 3% of 0.7 V (21 mV). Every worst point is at a staging macro
on the west edge. The grid check passes on every layout.

Not run or still open
---------------------

- The VSS drop at the feed pattern fails the limit. The M8 and M9 mesh near
  the staging column needs more metal, or the parent a landing near the
  north-west corner. No grid change was tried.
- Only ``clocks``, ``slack``, ``electrical``, ``ir`` and ``grid`` were run
  on the new layouts. Routing, drc, lvs, equivalence, power and the rest
  were not.
- Hold at sign-off is +3.5 ps on route_11, still into the spill staging
  macro (``wdata_in[24]``), close to the +4.9 ps of signoff_01. The SRAM timing views are typical only, so hold at the macro
  inputs rests on estimates.
