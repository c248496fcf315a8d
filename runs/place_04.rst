Pipe slices held in the south band
==================================

The plan puts each pipe in its own slice of the south band, under its ports.
The free placement of the netlist below did not follow it: the registers of
pipes 1 and 3 sat north of the band, pipe 3's between x 150 and
257 um and up to y 128 um, and the spill engine in the middle of the bottom
arm. The timing-driven placer drew them towards the translation tables, the
allocator and the spill engine, which every pipe reads in its context cycle.

We tried holding each pipe's registers and clock gates to its slice with an
inclusive region (x from p W/4 to (p+1) W/4, y up to 43.2 um). Their logic
stayed free. The netlist of this trial came from commit cf510b1 with the RTL
edits then open in the checkout, and the same netlist was placed with the
pipes free for comparison, in the same outline.

::

   start                    end                      endpoints   worst ps     total ps
   u_ctrl.g_pipe[1]         u_ctrl.g_pipe[1]              1122      -40.9      66333.8
   u_ctrl.g_pipe[3]         u_ctrl.u_spill                 262      -28.6      15996.0
   u_ctrl.u_xlate           u_ctrl.g_pipe[0]               710      -11.8      64965.0

The worst path runs from pipe 1's ``a_select`` through the context select
into ``g_context[23].state_q``: 20 cells, half of them on nets of 13 to
23 fF, since the select logic spreads between the slice and the tables.

==============  ==============  ==============
Figure          free pipes      held slices
==============  ==============  ==============
WNS at SS       +51.3 ps        -40.9 ps
TNS at SS       0 ps            -1,919 ps
placed cells    89,722          92,608
SLVT share      2.1%            5.3%
==============  ==============  ==============

The slices cost 92 ps and 2,900 repair cells, so the flow leaves the pipes
free and keeps only the macro bands and pin edges of the plan. A soft
guide in place of the region was not tried. Hold, routing, DRC and IR drop
were not run.
