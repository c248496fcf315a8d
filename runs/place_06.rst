Twelve banks and the reset bypass
=================================

The RTL of commit f211e98 with the reset synchronizer of commit f67b4a6 was
synthesized at ``NUM_BANKS=12``, floorplanned and placed. Synthesis gives
62,681 cells (16,252 registers) and 9,813 um2 beside the 17 macros
(9,738 um2), against 66,811 cells at 16 banks. The floorplan script sizes
the outline to 313.2 x 156.6 um (notch from x 234.9 and y 93.96) at an
estimated 51.3% of the L-shaped core (43,283 um2). Every band fits.

Bank arrangement
----------------

Each pipe has three home banks. The first two face each other across a
pair channel in the middle band, centred on the pipe's slice. The third
stands alone in the top arm with its pins east, and its pin channel
continues the pair channel of its own pipe, so its wires and bank-side
registers run straight south to the slice. Pipe 3's pair lies under the
notch, so its bank stands against the notch, and its channel leads into
the gap between pairs 2 and 3. The floorplan script refuses a lone bank
whose pin channel a middle-band macro closes, and the placed-layout check
asks every bank to face its partner or, alone in the top arm, a channel
that no macro closes down to the south edge. At 16 banks both scripts give
the pairs of the earlier runs. The bad layout now carries a lone bank in
the top arm whose channel a register file closes, and the check must list
that failure with its detail lines.

Reset bypass
------------

Synthesis built the written multiplexer of the scan bypass as an AND-OR
with a consensus term, which passes the raw reset whatever ``scan_mode``
holds. The bypass is now the kit's AO22 cell, instantiated in the
synchronizer with a model beside the clock gate's. On the placed netlist
the crossing check passes with ``reset/rst_core_n`` at 8 crossings, and
structure passes. The early sign-off run on ``placed.def`` passes lock,
placement (taps), sdc, constrained and exceptions (6 minutes at 4 cores).

Placement
---------

=====================  ==============  ================
Figure                 16 banks        12 banks
                       (place_05)      (place_06)
=====================  ==============  ================
synthesized cells      66,811          62,681
outline                334.8 x 167.4   313.2 x 156.6
placed cells           75,697          77,213
utilization            50.4%           49.6%
WNS at SS              +30.0 ps        +94.5 ps
SLVT share             4.6%            3.7%
=====================  ==============  ================

``make place`` from a clean build takes 1.5 minutes at 8 threads and
``make equiv`` 20 seconds, which proves the placed netlist equal to the
RTL. A copy of that netlist with one AND2 turned into an OR2 was refused as
not equivalent (3 minutes). The floorplan step was seen to stop on three
misplaced macros (one moved onto its partner and left unfixed, one turned
MX, one left unfixed).

The cell count stays well above the plan's 50,000: the 16,185 scan flops
alone take a third of it. The bench was not rerun at 12 banks in this
work.
