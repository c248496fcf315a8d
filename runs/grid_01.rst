Denser M8 and M9 mesh (grid_01)
===============================

signoff_02 left one miss: the static drop of VSS was 3.31% (23.2 mV) at the
spill staging macro in the north-west corner, with the grid fed only at the
plan's landings. The IR report showed an average VSS drop of 3.1 mV and a
broad rise towards the north-west corner, where the standard cells of the
top rows already read 18 to 19 mV. The nearest VSS landing to that corner
lies at about (46.6, 128.3) um, some 30 um east and 25 um south of it, while
a VDD landing sits at (26.6, 148.3). The drop was therefore mostly in the
M8 and M9 mesh between the landing and the corner, not in the via stacks.

The top straps had each rail 1.6 um wide every 10.8 um, 15% of the layer.
M8 and M9 carry no signals, so we halved the pitch to 5.4 um with the same
width (1.1 um between VDD and VSS, inside the deck's 1 um spacing for wide
metal and its 2 um width limit). We rebuilt the layout of commit 9649e8d
with this grid, wrote the feed points again from its final DEF and ran the
sign-off command's ``ir``, ``grid`` and ``drc`` checks on it.

::

   PASS  grid         7 of 7 items passed, 102 s
   PASS  drc          3 of 3 items passed, 427 s
         drop/VDD: 1.3071 % (at most 3), 9.15 mV at u_axi.u_spill_stage.u_macro (19.462, 141.36)
         drop/VSS: 2.1667 % (at most 3), 15.2 mV at u_axi.u_spill_stage.u_macro (19.462, 141.36)

=============  ===============  =======================
figure         signoff_02       grid_01
=============  ===============  =======================
M8/M9 pitch    10.8 um          5.4 um
VDD drop       2.01%            1.31%
VSS drop       3.31%            2.17%
source points  313, both rails  664 (VDD 353, VSS 311)
=============  ===============  =======================

The worst point of both rails is still the staging macro in the corner, now
with 0.8 percentage points to spare on VSS. The pending row was removed.
Timing was read only from the flow's own final report in this run (setup
+65.8 ps at SS, hold +3.4 ps at FF); the whole sign-off of the frozen RTL
follows in signoff_03.
