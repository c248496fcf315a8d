Clock trees and routing at 12 banks
===================================

The placement of place_06 was taken through clock trees, global and
detailed routing, fill and the final report. The flow now ends with
``results/svu/final.def`` and ``final.gds``, routed with no violation left
by the router, and with setup and hold met at SS and FF on the flow's own
extraction. No sign-off check has read this layout yet.

Clock trees
-----------

The trees of clk_core, clk_axi and clk_reg are built from BUFx4f to
BUFx12f with a skew bound of 40 ps and a slew aim of 70 ps at SS. The SRAM
clock pins are taken off their clock nets before the tree and joined to
the leaf net whose nearest sink is closest. The constraints are then read
again on the built tree, the trees are evened out once more, and timing is
repaired with a hold margin of 10 ps.

The tree builder reported these trees at SS, in the order it built them.

========  =================  ========  ===========================
tree      latency            skew      largest slew at a register
========  =================  ========  ===========================
first     256.7 to 286.3 ps  29.6 ps   67.5 ps
second    133.1 to 134.7 ps  1.5 ps    37.7 ps
third     85.3 to 86.2 ps    0.9 ps    18.3 ps
========  =================  ========  ===========================

Hold repair adds 9,115 buffers after the tree and 2,862 at global routing.
On the first tree, 4,301 of the endpoints within 10 ps of a hold miss
before repair were scan inputs, since the chains link neighbouring flops
directly and the flow leaves ``scan_en`` free so that shift paths are
repaired.

Global routing
--------------

With the platform's reserve of a quarter of every layer the global routes
overflowed by 436 tracks, most in the pair channels of pipes 1 and 2 and
above them, although every edge still had free tracks. Soft blockages in
the pin channels cut this to 289 and cost 78 ps of setup at placement, and
a placement density of 0.55 raised it to 559. Both were dropped. Holding
back a fifth of M2 and M3 and a tenth of M4 to M7 at global routing leaves
2 edges one track over the reserve, none over their tracks.

Detailed routing
----------------

==========  ==========  ========================================================
run         violations  change before the run
==========  ==========  ========================================================
route_01    2,964       none; M1 and M2 rails reached the macro edges
route_02    390         rows end four sites before each pin edge
route_03    763         lone register file given a 10 um channel
route_04    691         rows end twenty sites before each pin edge
route_05    55          macros nudged so no M5 track crosses their pins
route_06    0           side cuts of the rows reach past the macro corners
==========  ==========  ========================================================

The first routes left shorts wherever a row ended exactly on a macro edge,
whose M1 and M2 rails then touched its obstructions. Once the rows stopped
short, the pins of the register files were the rest: where an M5 track
crosses a pin the router reached it by stacked vias, which collided at the
pins' pitch, so every macro now moves up to five sites towards its side
without pins until its pin edge lies between M5 tracks. The last shorts sat
at macro corners, where rows in the top and bottom halos still met the
side. The router ends with 0 violations on 890,620 um of wire.

Final figures
-------------

=============================  ===========================
Figure                         route_07
=============================  ===========================
placed cells (no fill or tap)  83,063 (16,185 scan flops)
hold buffers                   11,977
utilization (no fill)          47%
WNS / TNS setup at SS          +49.4 ps / 0
worst hold at SS / FF          +10.4 ps / +5.0 ps
global route overflow          2 tracks over the reserve
router violations              0
=============================  ===========================

The worst setup path runs from the spill engine's ``round_robin`` register
through 37 cells of the victim choice into ``busy[123]``, and its capture
clock arrives 30 ps before its launch. It is logic depth, not wire. The
worst hold before the trees were evened out again (route_06) was -2.7 ps
at SS into ``u_ctrl.u_spill.breq_data[61]``, whose leaf also carried the
clock pins of banks 6 and 7 and ran 130 ps late.

Not run or still open
---------------------

- The SRAM clock pins sit on leaf nets, and their slew reaches 137 ps at SS
  (84 ps at FF), above what sign-off allows at the typical corner. One trial
  (route_08) gave each macro clock pin a BUFx4f of its own, fed from the
  net above the chosen leaf. The tree's skew fell from 111 to 84 ps and its
  worst slew from 238 to 115 ps, with about 2,000 fewer cells at global
  routing and +55.4 ps of setup there, but detailed routing left 36
  violations and an open at the corner of the notch, so the trial was not
  kept.
- Sign-off has not read ``final.def``: slack, clocks, electrical, routing,
  drc, lvs and ir were not run. The timing above is the flow's.
- The floorplan check passes on ``placed.def``. On ``final.def`` it
  counts the fill and decap cells as area and finds the notch's routing
  blockages gone, which the final report removes before writing the DEF.
- The bench and the four-state simulation were not run on this netlist.
