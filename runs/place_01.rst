First placement of the full RTL
===============================

The first synthesis of the complete RTL (commit f255760 with the control
group's edits of that hour) was placed through detailed placement at an
outline of 345.6 x 172.8 um. It missed setup by 410 ps at SS with 5% OCV.

Synthesis and outline
---------------------

Synthesis gave 86,857 cells, of which 16,922 are registers and 18,100 are
inverters. Every flop of the ASAP7 kit that has a scan twin drives only QN,
and registers keep their polarity for the equivalence check, so most
registers carry an inverter. The plan estimated 38,000 synthesized cells and
7,000 um2 of placed cells. With scan, taps and repair the placed design holds
96,969 cells and 13,941 um2, and the outline grows from the planned H of
145 um to 172.8 um at 52% utilization.

Failing paths
-------------

::

   start                    end                      endpoints   worst ps     total ps
   u_axi                    port scan                        1     -409.7       -409.7
   port scan                u_axi                            1     -329.9       -329.9
   u_ctrl.u_spill           u_ctrl.u_spill                 143     -214.5     -22356.9
   u_axi                    u_axi                           10     -161.2       -596.8

- The scan ports of the AXI chain were timed against clk_core. The
  constraints take each scan port's clock from the flop behind it, which
  only the stitched netlist shows, and the flow had kept the constraints it
  read before stitching. The stitching step now reads the constraints again
  and writes them for the later placement steps. The chain now also ends at
  the flop nearer its scan output.
- Inside the spill engine, ``busy`` to ``setup_cancel`` ran through about 50
  cells (a chain of AO22 cells and two wide reductions). This is logic depth,
  not wire. The control group's later commits take the choice over two
  cycles.
- The spill command FIFO entries to ``axi_awaddr`` missed their 800 ps bound
  by 161 ps at ideal clocks.

The run also showed a fault of the flow: the layout's first database was made
once and never again, so later runs placed this netlist inside outlines sized
from newer ones. The synthesis rule now removes that database.

=================  ==============  ==============
Figure             place_01        place_02
=================  ==============  ==============
WNS at SS          -409.7 ps       +65.2 ps
TNS at SS          -23,704 ps      0 ps
placed cells       96,969          88,080
cell area          13,941 um2      13,063 um2
=================  ==============  ==============

Hold was not repaired (ideal clocks, no tree). Routing, DRC and IR drop were
not run.
