Router violations at AND-OR clusters (route_12, route_13)
=========================================================

The first layout of the frozen RTL (commit a4a3a6a, the first attempt of
``make signoff`` for signoff_03) stopped in detailed routing. The router's
first call ended with 63 violations, because the count no longer fell, and
the flow then refused the unrouted nets. Global routing had been clean apart
from three gcell edges over their adjusted capacity, each with free tracks.

The violations sat at three spots (shorts, end-of-line and cut spacing on M2
to M6, one open). We counted the cells at each spot in the global-route
database.

.. list-table::
   :header-rows: 1

   * - spot (um)
     - cells
     - most frequent
     - cell density
   * - x 196 to 204, y 40 to 48
     - 240
     - 159 AO332x1, 41 OR4x1
     - 51%
   * - x 110 to 118, y 94 to 100
     - 272
     - 47 INVx1, 28 AO221x1, 25 AO332x1
     - 64%
   * - x 165 to 172, y 56 to 68
     - 171
     - AO32x1, AO221x1 and flops at the pins of a translation table
     - mostly macro

Two of the three are clusters of wide AND-OR cells (eight or nine inputs),
which leave the router little room to reach their pins. The netlist holds
about 10,700 of them (AO332, OA332, AO331, OA331, AO222, OA222). Three more
router calls that went on from the same wires only brought the count to 40.

We gave these cells one free site on each side (``flow/padding.tcl``) in
global and detailed placement and in the legalization of the clock tree and
global-route steps. The padding adds about 310 um2 of spacing, which the
placement density absorbs. The router now also goes on from its wires while
violations remain (``flow/detail_route_hook.tcl``), at most three times.

========================  ==================  ==================
figure                    route_12            route_13 (padded)
========================  ==================  ==================
router violations         63, 40 after three  0
                          further calls
setup slack, SS, flow     not reached         +75.6 ps
hold slack, FF, flow      not reached         +7.0 ps
cell area                 22,701 um2 at       22,585 um2 at
(with macros)             global route        global route
========================  ==================  ==================

Both runs used the grid of grid_01. The slacks are the flow's own final
report on its extraction; the whole sign-off of the padded layout is
signoff_03.
