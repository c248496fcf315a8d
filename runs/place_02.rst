Placement of commit 98a4800
===========================

The RTL of commit 98a4800 was synthesized, floorplanned and placed through
detailed placement. Setup is met at placement with 65 ps to spare at SS with
5% OCV and the specification's uncertainty, ideal clocks and estimated wires.

Synthesis
---------

Synthesis gave 78,354 cells and 11,220 um2 beside the 21 macros
(12,547 um2). The floorplan script sized the outline from it.

=======================  =========  ==========
Unit                     Cells      Area um2
=======================  =========  ==========
``u_ctrl.u_spill``       12,211     1,554
each ``svu_pipe``        10,118 to  1,512 to
                         10,276     1,523
``u_ctrl.u_allocator``   8,225      925
banks (16)               5,592      853
``u_ctrl.u_xlate``       3,893      609
``u_axi``                3,267      520
``u_crossbar``           2,956      478
``u_regs``               1,133      157
``u_arbiter``            404        52
=======================  =========  ==========

Generated gates are counted with the nearest register or macro in their
fan-out, so the split between units is approximate.

Floorplan and placement
-----------------------

The outline is 345.6 x 172.8 um with the notch from x 259.2 and y 103.68. The
script estimated 50.5% utilization of the L-shaped core (52,799 um2). After
placement the core holds 88,080 cells and 9,211 taps and endcaps, at 49.0%.
SLVT cells are 2.1% of the cells. Every band fits. The floorplan check passes
all its items, with 16 chains (14 of clk_core with 1,140 or 1,141 flops, one of
clk_axi with 548 and one of clk_reg with 39).

::

   endpoints with setup slack under 125.0 ps, by start and end unit
   start                    end                      endpoints   worst ps     total ps
   u_ctrl.u_spill           u_ctrl.u_spill                 205       65.2      23175.6
   u_ctrl.u_xlate           u_ctrl.u_allocator               2      106.8        225.8
   u_ctrl.u_allocator       u_ctrl.u_allocator               5      110.1        583.5
   u_ctrl.u_spill           u_ctrl.g_pipe[3]                12      115.7       1439.6

The spill engine holds the worst paths. Its worst runs from the spill queue's
context register (``sq_ctx``) through about 28 cells, an adder bit and a row
of OR gates among them, into ``wdata_in`` of the spilled-depth table. The
last cell drives 15 fF of wire into the macro and takes 80 ps. The pipes,
crossbar and banks have over 118 ps to spare.

Not checked
-----------

Hold (-15.4 ps at ideal clocks), the clock tree, routing, DRC and IR drop
were not run. The SRAM timing rests on typical-only views and is an
estimate.
