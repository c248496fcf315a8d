Placement of commit 0fc370a
===========================

Commit b84b7dc split each context into two register groups behind their own
clock gates, which dropped the hold multiplexers of the stack fields. The
build from a clean clone of commit 0fc370a synthesizes to 66,811 cells
(16,712 registers) and 10,356 um2 beside the macros, against 79,797 cells
before. The floorplan script sized the outline down from H = 172.8 um to
H = 167.4 um (334.8 x 167.4 um, notch from x 251.1 and y 100.44), at an
estimated 51.8% of the L-shaped core (49,522 um2). Every band fits.

=======================  =========  ==========
Unit                     Cells      Area um2
=======================  =========  ==========
``u_ctrl.u_spill``       13,027     1,659
each ``svu_pipe``        6,842 to   1,257 to
                         7,051      1,279
``u_ctrl.u_allocator``   8,373      942
banks (16)               5,782      866
``u_ctrl.u_xlate``       4,046      616
``u_axi``                3,339      521
``u_crossbar``           2,957      478
``u_regs``               1,147      157
``u_arbiter``            383        49
=======================  =========  ==========

After detailed placement the core holds 75,697 cells and 9,093 taps and
endcaps at 50.4%, with 4.6% SLVT cells. The floorplan check passes. Setup is
met with 30 ps to spare at SS with 5% OCV.

::

   start                    end                      endpoints   worst ps     total ps
   u_ctrl.g_pipe[0]         u_ctrl.u_spill                 137       30.0      10251.3
   u_ctrl.g_pipe[1]         u_ctrl.g_pipe[0]                 4       50.0        390.4
   u_ctrl.u_spill           u_ctrl.u_spill                  46       60.4       4815.3

The worst path runs from pipe 0's ``tq_valid`` through an adder bit and a
select of 28 loads into the spill engine's ``busy`` flags, about 30 cells in all.
The spill engine is now the end of most critical paths, and it holds the
most cells of any unit.

Hold (-15.3 ps at ideal clocks), the clock tree, routing, DRC and IR drop
were not run.
