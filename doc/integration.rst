Integration of the stack virtualization unit
============================================

The unit ``svu`` is one flat hard block of 313.2 by 156.6 um whose northeast
corner is left open for the intersection unit. It has 1,105 signal pins on
its four outer edges and takes its supply from the parent's grid on its own
M9 straps. These notes give what the parent and the intersection unit need
from the block. The behaviour at the ports is specified in the *Interface of
the stack virtualization unit*, and the sizes are derived in the *Plan of the
stack virtualization unit*.

The block exists as two databases with the same outline, pins and logic:
the frozen database ``svu`` on the installed kit, and the ECO database
``svu_eco``, which re-closes it on the updated kit (*Kit update*). A third
database, the 1.0 GHz grade ``svu_1g``, has the same outline, pins and RTL
and a layout of its own (*Speed grade svu_1g*). Each measured figure
names its run. The current layouts of ``svu``, ``svu_eco``, ``svu_1g`` and
``svu_b16`` are those of relayout_05, which repairs hold after routing and
in the ECOs to a margin of 10 ps in place of 5 ps, and they are recorded in
``runs/relayout_05.rst``. The layouts of ``svu_lp`` and ``svu_lp_meco``
are unchanged from relayout_04 (``runs/relayout_04.rst``). All six are on
the RTL with the held-spill mend. A figure of ``svu`` holds for
``svu_eco`` unless the ECO's own figure is given beside it.

Outline and notch
-----------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 313.2 by 156.6 um, origin at the south-west corner
   * - core
     - 1.08 um (four rows) inside the die on every side
   * - notch
     - x from 234.9 to 313.2 um and y from 93.96 to 156.6 um, 78.3 by
       62.64 um
   * - area
     - 49,047 um2 bounding box, 44,142 um2 without the notch
   * - macros
     - 17, at the places of the floorplan, R0 or MY only

The notch belongs to the intersection unit. No cell, wire, via or pin of the
block lies in it, so every layer there (M1 to M9 and Pad) is free for the
intersection unit and the parent. Over the rest of the block the parent
routes nothing, because M1 to M7 carry the block's signals and M8 and M9 its
supply mesh.

* The floorplan puts a placement blockage and a routing blockage on every
  layer over the notch, and removes the row just below it. The floorplan
  check holds the placed layout to this. The routed DEFs of ``svu`` and
  ``svu_eco`` (relayout_05) keep the placement blockage and the routing
  blockages on every layer. In neither does any wire, via or cell enter the
  notch.
* The block's shapes come close to both notch edges. In the routed DEF of
  relayout_05 signal wires on M2 and M3 end within 0.13 um of the notch's
  west edge and within 0.04 um of its south edge, the M1 and M2 rails within
  0.02 um of the west edge, and the M9 straps under the notch stop 1.0 um
  below it. The intersection unit must therefore keep the kit's spacing on
  its own side, or the parent's DRC must run across the boundary. The wires
  of ``svu_eco`` keep the same distances (relayout_05).
* Bank ``g_bank[11]`` (the third bank of pipe 3) stands against the notch's
  west edge, with its pin channel between it and the notch.
* The notch edges carry no pin. The intersection unit has no signal to or
  from the block.
* The LEF abstract must leave the notch open on every layer. An abstract that
  blocks each used layer over the whole bounding box would close the notch to
  the intersection unit. ``make handoff`` removes the floorplan's routing
  obstructions over the notch before it writes the abstract, and
  ``make handoff-check`` fails if any pin or obstruction of the abstract
  enters the notch. An abstract written by other means must be checked the
  same way before the two are placed.

Pins
----

Every pin is fixed at the die edge, 0.6 um deep, 24 nm wide on M4 and M5 and
32 nm wide on M6 and M7. Within a group the pins alternate between the two
layers of their edge, with the first pin on the lower layer. Buses are placed
most significant bit first, that is, from the west on the south and north
edges and from the south on the west and east edges.

.. list-table:: Pin groups by edge, from the routed DEF of relayout_05
   :header-rows: 1

   * - edge
     - layers
     - group, in order along the edge
     - pins
     - span
   * - south
     - M5, M7
     - pipe 0
     - 149
     - x 2.3 to 76.0 um
   * -
     -
     - pipe 1
     - 149
     - x 80.6 to 152.4 um
   * -
     -
     - ``clk_core``, ``rst_core_n``
     - 2
     - x 156.1 and 157.1 um
   * -
     -
     - pipe 2
     - 149
     - x 160.9 to 232.7 um
   * -
     -
     - pipe 3
     - 149
     - x 237.1 to 311.0 um
   * - west
     - M4, M6
     - AXI master with ``clk_axi`` and ``rst_axi_n``
     - 398
     - y 39.0 to 154.4 um
   * - north
     - M5, M7
     - register port with ``clk_reg`` and ``rst_reg_n``
     - 75
     - x 2.4 to 50.0 um
   * - east, below the notch
     - M4, M6
     - test ports
     - 34
     - y 3.4 to 91.6 um

The pins of a group keep this order, from west to east on the south and north
edges and from south to north on the west and east edges.

.. list-table::
   :header-rows: 1

   * - group
     - order
   * - pipe ``N``
     - ``req_valid``, ``req_ready``, ``req_pop``, ``req_ctx[6:0]``,
       ``req_entry[63:0]``, ``rsp_valid``, ``rsp_ctx[6:0]``,
       ``rsp_entry[63:0]``, ``rsp_empty``, ``rsp_error``, ``rsp_credit``, all
       with the prefix ``pipeN_``
   * - AXI
     - ``clk_axi``, ``rst_axi_n``, ``awvalid``, ``awready``, ``awid[2:0]``,
       ``awaddr[47:0]``, ``awlen[7:0]``, ``wvalid``, ``wready``,
       ``wdata[127:0]``, ``wlast``, ``bvalid``, ``bready``, ``bid[2:0]``,
       ``bresp[1:0]``, ``arvalid``, ``arready``, ``arid[2:0]``,
       ``araddr[47:0]``, ``arlen[7:0]``, ``rvalid``, ``rready``,
       ``rid[2:0]``, ``rdata[127:0]``, ``rresp[1:0]``, ``rlast``, with the
       prefix ``axi_`` on all but the clock and reset
   * - register port
     - ``clk_reg``, ``rst_reg_n``, ``reg_req``, ``reg_write``,
       ``reg_addr[5:0]``, ``reg_wdata[31:0]``, ``reg_ack``,
       ``reg_rdata[31:0]``
   * - test
     - ``scan_en``, ``scan_mode``, ``scan_in[15:0]``, ``scan_out[15:0]``

The pitch is about 0.5 um on the south edge, 0.29 um on the west edge,
0.64 um on the north edge and 2.7 um on the east edge. The supply pins
``VDD`` and ``VSS`` are the block's M9 straps (*Supply*). Every pin is
placed by the floorplan script and fixed, and the sign-off of ``svu_eco``
(relayout_05) found no change of pin, pin order or outline against the
frozen layout.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - period
     - setup uncertainty
     - hold uncertainty
     - ports timed on it
   * - ``clk_core``
     - south, middle
     - 1.25 ns (800 MHz)
     - 37.5 ps
     - 8 ps
     - ``pipe0_*`` to ``pipe3_*``
   * - ``clk_axi``
     - west, south end
     - 1.0 ns (1 GHz)
     - 30 ps
     - 8 ps
     - ``axi_*``
   * - ``clk_reg``
     - north, west end
     - 10 ns (100 MHz)
     - 300 ps
     - 8 ps
     - ``reg_*``
   * - all three in ``shift``
     -
     - 10 ns (100 MHz)
     - 300 ps
     - 8 ps
     - every port

The three clocks are asynchronous to each other, and the block needs no
phase or frequency relation between them. It declares no clock groups.
Every crossing is bounded inside the block with ``set_max_delay
-ignore_clock_latency`` (*Plan*, section *Clock-domain crossings*), so it
does not depend on the latency that the parent gives each clock. Every clock
must run while any reset is asserted. The block has no generated clock, and
each clock pin is the root of its own tree.

In the ``shift`` mode all three clock pins take the 10 ns shift clock. Each
scan chain keeps to one clock, so the phase between the three pins does not
matter for shifting.

.. list-table:: Mean clock arrival at the port registers from the clock pin
   :header-rows: 1

   * - clock
     - database, run
     - SS
     - TT
     - FF
   * - ``clk_core``
     - ``svu``, relayout_05
     - 286 ps
     - 207 ps
     - 164 ps
   * -
     - ``svu_eco``, relayout_05
     - 293 ps
     - 212 ps
     - 168 ps
   * - ``clk_axi``
     - ``svu``, relayout_05
     - 149 ps
     - 111 ps
     - 90 ps
   * -
     - ``svu_eco``, relayout_05
     - 152 ps
     - 113 ps
     - 92 ps
   * - ``clk_reg``
     - ``svu``, relayout_05
     - 74 ps
     - 52 ps
     - 39 ps
   * -
     - ``svu_eco``, relayout_05
     - 76 ps
     - 53 ps
     - 40 ps

The port budgets below count from these mean arrivals and not from the clock
pin. The parent's registers on each interface must be clocked at the same
mean arrival as the database that it integrates, or the difference comes
out of the parent's side of the budget. The added wire capacitance of the
updated kit delays the ECO database's trees by up to 7.0 ps (``clk_core`` at
SS). The block's port registers lie within 24.0 ps of the mean
(``clk_core`` at SS), and the clock-pin slew is 51.2 ps at TT
(relayout_05). On ``svu_eco`` these are 24.7 ps and 52.9 ps
(relayout_05).

Port budgets
------------

The block assumes the budgets of the specification (*Targets*, I/O budgets)
and times them from the mean clock arrival. Every input, clocks included, is
driven by ``BUFx2_ASAP7_75t_R``.

.. list-table:: Budgets in the functional mode
   :header-rows: 1

   * - interface
     - ports
     - clock
     - outside, max
     - outside, min
     - inside
     - output load
   * - traversal pipes
     - ``pipeN_*``
     - ``clk_core``
     - 500 ps (40%)
     - 0
     - 750 ps
     - 4 fF
   * - AXI master
     - ``axi_*``
     - ``clk_axi``
     - 500 ps (50%)
     - 0
     - 500 ps
     - 8 fF
   * - register port
     - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``, ``reg_ack``
     - ``clk_reg``
     - 5,500 ps (55%)
     - 0
     - 4,500 ps
     - 4 fF
   * - register read data
     - ``reg_rdata``
     - none
     - none
     - none
     - 10 ns from its core flops
     - 4 fF
   * - scan ports
     - ``scan_in``, ``scan_out``
     - clock of the chain
     - 40% (500, 400 or 4,000 ps)
     - 0
     - 60% of the period
     - 4 fF
   * - test controls
     - ``scan_en``, ``scan_mode``
     - none
     - held at 0
     - none
     - none
     - none
   * - resets
     - ``rst_core_n``, ``rst_axi_n``, ``rst_reg_n``
     - none, asynchronous
     - none
     - none
     - see *Resets*
     - none

* The minimum outside delay is 0 at every clocked port, so the block meets
  hold with no delay outside it.
* ``reg_rdata`` is held data. The block bounds it at 10 ns from its core
  flops to the pin, and it is then stable for at least one more ``clk_reg``
  period before ``reg_ack`` rises and for as long as ``reg_ack`` is high.
  The parent samples it with ``reg_ack`` and needs no budget of its own for
  it.
* ``reg_ack`` is a select between two registers, one of which holds the
  acknowledge during a core reset, and the select is a register too, so its
  output path starts at registers of ``clk_reg``.
* Sign-off holds ``scan_en`` and ``scan_mode`` at 0 in the functional mode,
  and the parent must tie them to 0 there.
* In the ``shift`` mode every port gets 4,000 ps outside (40% of 10 ns) on
  the clock of its own logic, with the same driver and loads.
* ``req_ready``, ``rsp_valid``, ``rsp_empty`` and ``rsp_error`` are gated by
  the synchronized core reset, so the worst output path of every pipe starts
  at the release flop of the core reset synchronizer and not at a port
  register. Inside the block it
  keeps +181.0 ps of setup slack at SS, and the worst input path, from
  ``pipe0_rsp_credit``, keeps +202.9 ps (``scripts/port_paths.tcl`` on the
  layout of relayout_05). On ``svu_eco`` the script gives +165.7 ps at the
  outputs and +188.6 ps from ``pipe0_req_ctx[4]`` (relayout_05).

Resets
------

Each reset asserts asynchronously and is released through a two-flop
synchronizer of its own clock. The parent may assert and release the three
resets in any order and at any phase of the clocks, provided each stays
asserted for its minimum length and every clock runs during it.

Inside the block only the reset synchronizers, the two link levels of the
crossings and the AXI valids and readies are cleared asynchronously. The
pipe outputs are gated with the reset. Every other flop takes its reset at
an edge of its own clock, and the crossing FIFO ends, the register
handshake, the context and bank clock gates and the AXI read steering take
it from a register of the reset, at the second edge. A reset asserted near
a clock edge therefore leaves no crossing entry or register access half
written.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - in ``clk_core``, ``clk_axi``, ``clk_reg`` cycles
   * - ``rst_core_n``
     - 80 ns
     - 64, 80, 8
   * - ``rst_axi_n``
     - 32 ns
     - 25.6, 32, 3.2
   * - ``rst_reg_n``
     - 80 ns
     - 64, 80, 8

.. list-table:: A reset alone
   :header-rows: 1

   * - reset
     - effect
     - ports while it is asserted
   * - ``rst_core_n``
     - empties all stacks, frees all pages, returns the registers to their
       reset values and each pipe to 12 credits. Bursts already issued on the
       AXI port are completed and their results discarded, and no new burst
       is issued until they are. A register request waits unacknowledged
     - ``req_ready``, ``rsp_valid``, ``rsp_empty`` and ``rsp_error`` low,
       ``rsp_credit`` ignored, ``reg_ack`` unchanged. The AXI port may go on
       completing earlier bursts
   * - ``rst_axi_n``
     - abandons the bursts in flight while the pipes keep running. After the
       release each unfinished spill and fill is issued again, except a
       cancelled spill, which is simply finished. The fabric must be reset
       with it and must not answer a burst issued before it
     - ``awvalid``, ``wvalid``, ``arvalid``, ``bready`` and ``rready`` low.
       Pipes and register port work normally
   * - ``rst_reg_n``
     - returns the register handshake to idle and keeps the register
       contents. An access under way is done once or not at all
     - ``reg_ack`` low, ``reg_req`` ignored. Pipes and AXI port work
       normally

After the release of ``rst_core_n``, ``req_ready`` is high within 8
``clk_core`` edges unless the pipe holds for a reason of its own. A register
request raised in the first ``clk_reg`` cycle after ``rst_reg_n`` or
``rst_core_n`` rises is acknowledged within 8 ``clk_reg`` edges of the
release. The AXI port issues bursts again once the release of ``rst_axi_n``
has reached the core, within 8 ``clk_core`` cycles. With all three resets
together the unit starts as after a core reset, with nothing in flight on the
AXI port.

Inside the block the release of ``rst_core_n`` must reach its synchronizer
within 1,250 ps and that of ``rst_axi_n`` within 1,000 ps, and every reset
pin reaches the rest of its domain within 10 ns. In ``scan_mode`` the reset
pins bypass their synchronizers and act on the flops directly.

Supply
------

The grid has rails on M1 and M2, straps on M5, M6 and M7, and a mesh on M8
and M9 that carries no signal. The M9 straps run north to south, 1.6 um wide
at a pitch of 5.4 um for each rail, with the VSS straps 2.7 um off the VDD
straps. These straps are the pins ``VDD`` and ``VSS`` (57 and 58 shapes in
the routed DEF of relayout_05).

The parent feeds each rail through 16 um landings on these straps, every
40 um in x and y, with the VSS landings half a pitch off the VDD landings in
both. Until the parent fixes the phase, both patterns are centred on the
die. Landings that would leave the die or enter the notch are left out.
Sign-off places a source point every 4 um along each strap under a landing.

.. list-table:: Feed points, relayout_05 (``signoff/svu.design.toml``, ``[power]``)
   :header-rows: 1

   * - rail
     - landings on M9
     - landing centres
     - source points
   * - VDD
     - 26
     - x 26.6 to 226.6 um every 40 um at y 28.3, 68.3, 108.3 and 148.3 um,
       and x 266.6 um at y 28.3 and 68.3 um
     - 353
   * - VSS
     - 24
     - x 46.6 to 206.6 um every 40 um at y 8.3, 48.3, 88.3 and 128.3 um,
       and x 246.6 and 286.6 um at y 8.3 and 48.3 um
     - 311

Both sign-off runs read the same points. ``flow/feed_points.py`` on the
routed DEFs of ``svu`` and ``svu_eco`` gives exactly the points of the
table.

The specification allows a static drop of 3% on each rail (*Targets*), and
in a hierarchy that limit is divided between the levels, since their drops
add. The drop is judged at the typical corner, where 3% of 0.7 V is 21 mV.
The block's own drop is measured from the feed points down, and the parent
keeps the rest from its supply to the landings.

.. list-table:: IR budget, relayout_05
   :header-rows: 1

   * - rail
     - limit
     - block, from the feed points
     - left to the parent
   * - VDD
     - 3%, 21 mV
     - 1.31%, 9.17 mV
     - 1.69%, 11.83 mV
   * - VSS
     - 3%, 21 mV
     - 2.18%, 15.26 mV
     - 0.82%, 5.74 mV

* The figures are for the bench workload at 118.2 mW (TT), with the macro
  powers of the specification. Power and drop rest on typical-only SRAM
  views and are estimates.
* The ECO database draws 118.4 mW on the same workload, and its drop is the
  same to within 0.001% on both rails (relayout_05), so the budget holds for
  both databases.
* The worst point of both rails is at the spill staging macro near the
  north-west corner (19.5, 141.4 um), which lies far from the nearest
  landings.
* The block's drop depends on where the landings fall. If the parent's grid
  lands at other places, the block's drop must be measured again at those
  points before the budget above holds.

Scan and test
-------------

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``scan_mode``
     - clocks
   * - ``func``
     - 0
     - 0
     - 1.25, 1.0 and 10 ns
   * - ``shift``
     - 1
     - 1
     - all three at 10 ns

These are the two modes that are constrained and signed off. In
``scan_mode`` the reset pins bypass their synchronizers, and every clock gate
takes ``scan_en`` as its test enable, so all gated clocks run while shifting.
No capture mode is constrained, and the functional paths were timed only
with ``scan_mode`` at 0.

The flops are stitched into 16 chains after synthesis. Chain ``n`` runs from
``scan_in[n]`` to ``scan_out[n]``, and no chain mixes clocks.

.. list-table:: Chains, relayout_05
   :header-rows: 1

   * - chains
     - clock
     - flops each
     - ``scan_out`` against ``scan_in``
   * - 0, 4, 9
     - ``clk_core``
     - 1,098
     - direct
   * - 1 to 3, 5 to 8, 10 to 13
     - ``clk_core``
     - 1,099
     - inverted
   * - 14
     - ``clk_axi``
     - 584
     - direct
   * - 15
     - ``clk_reg``
     - 41
     - inverted

* The chains hold 16,008 scan flops. A core chain of 1,099 flops loads in
  11.0 us at the shift clock.
* The ECO adds buffers and resizes cells but changes no flop, so
  ``svu_eco`` keeps the chains of ``svu`` and the same ``scan_chains.txt``.
* The scan flop (``SDFHx1`` and its larger drives) has only a QN output, so
  each flop inverts the stream it passes on. A chain with an odd count
  inverts as a whole, and the polarity of each captured bit at ``scan_out``
  depends on its place in the chain. Patterns must therefore come from the
  routed netlist and the chain list that the flow writes beside it
  (``scan_chains.txt``), which gives each chain's flops in order from
  ``scan_in``.
* The 15 flops with an asynchronous clear (reset synchronizers, link levels,
  the AXI valids and readies) have no scan twin and stay out of the chains.
  With them the 16,023 registers of the routed netlist are all accounted
  for.
* No chain ends on the first stage of a synchronizer.
* ``make scan-shift`` traced every chain of the routed netlist of
  relayout_05 and shifted a random stream through all 16 at once. It runs
  without cell delays, and hold in ``shift`` is judged by the sign-off
  timing. It was not run on the ECO netlist.

Timing models
-------------

The Liberty views of the block are written for the three corners SS
(0.63 V, 100 C), TT and FF, each in a session of its own with only that
corner loaded. With several corners loaded, every view would get the slow
clock-to-output. The views are written from constraints without
``set_driving_cell``, because the model writer would otherwise count the
clock pin's driver into every arc (about 25 ps on ASAP7). The parent applies
its own drivers.

* The SRAM macros have a typical view only (0.7 V, 25 C), which the block's
  timing derates by 10% at every corner. The SRAM paths inside the block
  are therefore estimates at SS and FF, among them the worst setup paths
  of ``svu`` and ``svu_eco`` (into the spilled-depth table). The worst hold
  paths of both databases now run between two flops and touch no macro,
  while the worst hold slack at a macro input of ``svu`` is +16.2 ps, into
  a write data pin of bank 2 (relayout_05, ``make macro-hold``). The spill
  staging macro, which had the worst of the earlier layouts, now keeps
  +17.0 ps. The traversal and AXI ports are registered next
  to their pins, so no port arc runs through a macro.
* Each kit has one set of extraction rules, so the SPEF files of the three
  corners carry the same parasitics. The updated rules raise the extracted
  wire capacitance of the block from 167.6 pF to 181.1 pF (relayout_05).
* The model leaves out the block's internal paths. These were timed flat by
  sign-off, with +62.9 ps setup slack at SS and +8.6 ps hold slack at FF
  (relayout_05), and +49.9 ps and +8.7 ps on ``svu_eco`` (relayout_05). The
  parent's timing on the model holds only while the budgets above hold.

Kit update
----------

The kit update withdraws the xp33 drive of every AOI and OAI cell and every
SLVT flop and latch at all corners, and raises wire capacitance by 10% on
M1 to M3 and by 6% on M4 to M7. ``make kit`` applies it to copies of the
installed kit and writes them into ``build/kit``. The ECO database
``svu_eco`` is the frozen routed database re-closed in place on that copy.
It keeps the outline, the pins and the macro places, so the outline, notch,
pin and supply sections above hold for both databases.

The ``svu_eco`` views are loaded with the updated kit files of
``build/kit``, as listed in the hand-off manifest:

* the Liberty files of the standard cells at SS, TT and FF (``lib/``);
* the technology LEF and the L, SL and R cell LEFs (``lef/``);
* the extraction rules (``rcx_patterns.rules``).

These files are never mixed with the installed kit or with the views of
``svu``. The macro views are not part of the update and come from the
installed kit for both databases. The copy leaves out every cell view that
the block does not read, and a flow that reads it must not add them from
the installed kit.

The update withdraws the SLVT integrated clock gates (``ICGx*``) as well,
because each holds an enable latch. We take this stricter reading of the
specification, so the copy holds no SLVT sequential cell at all. The block
gates its clocks with 268 LVT ``ICGx1`` cells in both databases and uses
no SLVT clock gate, so the ECO had none to replace. A parent that
reads the copy for its own logic must gate with LVT or RVT cells too.

The frozen layout held no withdrawn cell, because its flow already keeps
out every xp33 drive and every SLVT sequential cell. The ECO therefore
swapped and rebuilt nothing, and its work was to recover the added wire
capacitance. Setup needed no repair. On the ``svu`` of relayout_05 the ECO
added 28 hold buffers for the fast corner, one at each endpoint under its
10 ps margin, and resized one cell for a drive limit.

.. list-table:: ECO database against the frozen one
   :header-rows: 1

   * - figure
     - ``svu`` (relayout_05)
     - ``svu_eco`` (relayout_05)
   * - sign-off run
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks
   * - instances changed
     - not applicable
     - 28 buffers added, 1 cell resized, none removed or moved
   * - nets changed
     - not applicable
     - 58 routed again
   * - withdrawn instances left
     - 0
     - 0 in the netlist and the layout
   * - equivalence with the frozen routed netlist
     - not applicable
     - EQUIVALENT, register by register
   * - setup slack, ``func``, SS
     - +62.9 ps
     - +49.9 ps
   * - hold slack, ``func``, FF
     - +8.6 ps
     - +8.7 ps
   * - IR drop, VDD and VSS
     - 1.31%, 2.18%
     - 1.31%, 2.18%
   * - cell area
     - 12,967 um2
     - 12,969 um2

* The instance and net counts are those of the sign-off command, which
  compares the two routed DEFs. ``make eco-changes`` names every changed
  instance and net in ``build/eco/changes.txt`` and splits the nets into
  28 added, 28 reconnected and 2 rerouted with the same pins (relayout_05).
* The sign-off of ``svu_eco`` found no change of ports or logic against
  the frozen layout, and ``make eco-check`` holds the macro places and
  orientations to it.
* The specification names the crossbar to the far banks and the
  same-context forwarding as the paths that the added capacitance hits.
  They lose 25.5 and 20.0 ps of setup slack and keep +192.3 and +132.8 ps
  at SS (relayout_05, by part from ``scripts/timing_compare.py``).
* The worst hold path of ``svu_eco`` is a scan path between two registers
  of the spill engine (+8.7 ps at FF, relayout_05). The worst from a port
  is +10.3 ps from ``reg_wdata[19]``, which relies on the minimum outside
  delay of 0 in the port budgets.

Speed grade svu_1g
------------------

``svu_1g`` is the block for a faster part, with ``clk_core`` at 1.0 GHz. It
is built from synthesis on the updated kit, with the RTL of ``svu``,
and it drops into the place of ``svu``: its outline, notch, pins, pin
order and M9 supply straps are those of ``svu``, and its sign-off holds
pins, pin order and outline against ``svu``'s routed layout. Its figures
come from its sign-off run relayout_05 (SIGNOFF PASS, commit 1800eba).

.. list-table:: What differs from svu_eco
   :header-rows: 1

   * - item
     - ``svu_eco``
     - ``svu_1g``
   * - ``clk_core``
     - 1.25 ns, 37.5 ps setup uncertainty
     - 1.0 ns, 30 ps setup uncertainty
   * - traversal ports (``pipe*``), core scan ports
     - 500 ps outside, 750 ps inside
     - 400 ps outside, 600 ps inside
   * - AXI, register and shift budgets
     - as ``svu``
     - as ``svu``
   * - bounds of one core period (core reset release, AXI and register
       levels into the core, register fields)
     - 1,250 ps
     - 1,000 ps
   * - netlist
     - the frozen netlist, resized and buffered in place
     - synthesized anew at 1.0 GHz (65,235 cells), 90,404 placed cells,
       cell area 13,293 um2, with an ECO stage that buffers one input port
       and 136 endpoints for hold and resizes 13 clock tree buffers
   * - macro places
     - as ``svu``
     - as ``svu``
   * - grid
     - as ``svu``
     - as ``svu``, with denser M5, M6 and M7 straps over the five register
       files
   * - power at TT on the bench workload
     - 118.4 mW
     - 145.9 mW
   * - setup, ``func`` at SS / hold, ``func`` at FF
     - +49.9 ps / +8.7 ps
     - +30.8 ps / +7.3 ps
   * - kit files
     - ``build/kit``
     - ``build/kit``, the same copy

.. list-table:: Clock arrival at the port registers, mean, svu_1g (relayout_05)
   :header-rows: 1

   * - clock
     - SS
     - TT
     - FF
     - port skew at SS
   * - ``clk_core``
     - 265.2 ps
     - 192.8 ps
     - 152.5 ps
     - 21.4 ps of 50
   * - ``clk_axi``
     - 127.4 ps
     - 93.4 ps
     - 74.5 ps
     - 5.9 ps of 50
   * - ``clk_reg``
     - 72.4 ps
     - 49.6 ps
     - 37.3 ps
     - 1.5 ps of 500

The port budgets count from these mean arrivals, as for ``svu``. The
clock pin slew is 52.4 ps at TT (at most 60). Hold at FF is +7.3 ps, on
a scan path from a bank register into a stack register of pipe 2 inside
the block. The worst hold from a port is now close behind it: +7.4 ps,
from ``pipe0_req_entry[63]`` into its skid register. The worst from a scan
input is +9.7 ps, from ``scan_in[13]`` (all at FF in ``func``, from the
sign-off timing of relayout_05). The port paths rely on the minimum outside
delay of 0, and the parent's hold margin at the ports must be taken from
the hand-off views.

.. list-table:: IR budget, svu_1g (relayout_05)
   :header-rows: 1

   * - rail
     - limit
     - block's share, held by
     - block, from the feed points
     - left to the parent
   * - VDD
     - 3%, 21 mV
     - 1.31%, ``make ir-share-1g``
     - 1.07%, 7.45 mV
     - 1.69%, 11.83 mV
   * - VSS
     - 3%, 21 mV
     - 2.17%, the grade's sign-off limit
     - 1.63%, 11.4 mV
     - 0.83%, 5.81 mV

* The grade takes no more of either rail than ``svu`` does, so a parent
  built for ``svu`` keeps its own share with either block in place. The
  parent must still carry the grade's higher current (145.9 mW against
  118.2 mW on the workload) through its own grid to the same landings.
* The drop depends on where the landings fall and on the workload, as for
  ``svu``.
* The worst points are clock buffers, ``clkbuf_macro_15`` at (13.8, 153.4)
  for VSS and ``clkbuf_macro_19`` at (160.2, 81.3) for VDD.

The grade's hand-off views are written by ``make handoff`` into
``build/handoff/svu_1g``, with the updated kit's files as for ``svu_eco``
and constraints from ``constraints/svu_1g_func.sdc`` and
``constraints/svu_1g_shift.sdc``, from the database of its ECO stage.

Derivative svu_b16
------------------

``svu_b16`` is the block for a part that keeps more of each stack on chip.
It has 16 page banks and 21 macros, runs at 800 MHz with the clocks, modes
and port budgets of ``svu``, and is built from synthesis on the updated
kit. It goes into a new part, so it has an outline of its own, 340.2 by
170.1 um, with the same notch (``W/4`` by ``2H/5``, from x 255.15 um and
y 102.06 um). Its pins keep the edges, order and layers of ``svu``, spread
over the longer edges. Its figures come from its sign-off run relayout_05
(SIGNOFF PASS, commit 1800eba).

.. list-table:: What differs from svu
   :header-rows: 1

   * - item
     - ``svu``
     - ``svu_b16``
   * - page banks, macros, pages
     - 12, 17, 384
     - 16, 21, 512
   * - outline
     - 313.2 by 156.6 um
     - 340.2 by 170.1 um
   * - kit
     - installed
     - updated (``build/kit``)
   * - cells, routed (logic only)
     - 86,481, 12,967 um2
     - 93,968, 13,805 um2
   * - power at TT on the bench workload
     - 118.2 mW
     - 141.9 mW
   * - setup, ``func`` at SS / hold, ``func`` at FF
     - +62.9 ps / +8.6 ps
     - +99.0 ps / +8.4 ps
   * - mean ``clk_core`` arrival at the port registers, SS / TT / FF
     - as in *Clocks*
     - 255.8 / 186.2 / 147.9 ps, port skew 17.1 ps at SS

The parent's landing pattern of ``svu`` (16 um landings every 40 um, VSS
half a pitch off VDD) is centred on the new die, which gives 28 landings of
each rail. ``signoff/svu_b16.feed_points.toml`` holds the 360 VDD and 370
VSS source points, written by ``make feed-points-b16`` from the routed DEF.
``flow/feed_points.py`` on the routed DEF of relayout_05 gives the same
points.

.. list-table:: IR budget, svu_b16 (relayout_05)
   :header-rows: 1

   * - rail
     - limit
     - block, from the feed points
     - left to the parent
   * - VDD
     - 3%, 21 mV
     - 1.73%, 12.1 mV
     - 1.27%, 8.9 mV
   * - VSS
     - 3%, 21 mV
     - 1.49%, 10.5 mV
     - 1.51%, 10.5 mV

* The worst point of both rails is the spill staging macro at the
  north-west corner (19.5, 154.3 um). The top arm's banks stay under
  5 mV, at 2.7 to 3.6 mV on VDD and 3.4 to 4.8 mV on VSS (read from the
  voltage maps of the relayout_05 run).
* The new part's grid must be sized for these shares, which differ from
  those of ``svu``. A parent built for ``svu`` leaves only 0.83% of VSS,
  and the derivative does not fit that budget by design.
* The drop depends on where the landings fall and on the workload, as for
  ``svu``.

.. list-table:: Pin groups of svu_b16 by edge, from the routed DEF of relayout_05
   :header-rows: 1

   * - edge
     - layers
     - group, in order along the edge
     - pins
     - span
   * - south
     - M5, M7
     - pipe 0
     - 149
     - x 2.3 to 82.8 um
   * -
     -
     - pipe 1
     - 149
     - x 87.3 to 165.9 um
   * -
     -
     - ``clk_core``, ``rst_core_n``
     - 2
     - x 169.6 and 170.6 um
   * -
     -
     - pipe 2
     - 149
     - x 174.3 to 252.9 um
   * -
     -
     - pipe 3
     - 149
     - x 257.4 to 337.9 um
   * - west
     - M4, M6
     - AXI master with ``clk_axi`` (y 43.4 um) and ``rst_axi_n`` (y 43.7 um)
     - 398
     - y 43.4 to 167.9 um
   * - north
     - M5, M7
     - register port with ``clk_reg`` (x 2.4 um) and ``rst_reg_n`` (x 3.1 um)
     - 75
     - x 2.4 to 52.6 um
   * - east, below the notch
     - M4, M6
     - test ports
     - 34
     - y 3.5 to 99.6 um

The pins are 0.6 um deep at the die edge, with the widths, layer
alternation, bus order and group order of ``svu`` (*Pins*). The coordinate
of every pin is in the routed DEF and in the LEF abstract of the hand-off
views.

.. list-table:: Macros of svu_b16, lower-left corner of the placed macro, from the routed DEF of relayout_05
   :header-rows: 1

   * - instance
     - macro, size
     - places (x, y in um) and orientation
   * - ``g_bank[0]`` to ``g_bank[15]`` (``u_bank.u_ram.u_macro``)
     - ``fakeram_256x64``, 16.72 by 42.0 um
     - middle band at y 51.84: banks 0 (25.38, FN), 1 (52.434, N),
       4 (100.116, FN), 5 (126.846, N), 8 (192.564, FN), 9 (219.618, N),
       12 (275.94, FN), 13 (302.994, N); top arm at y 125.28: banks 2
       (32.184, FN), 3 (58.914, N), 6 (88.884, FN), 7 (115.938, N), 10
       (145.908, FN), 11 (172.962, N), 14 (202.932, FN), 15 (229.986, N)
   * - ``u_ctrl.u_spill.u_depth_ram.u_macro``
     - ``fakeregfile_128x64``, 8.36 by 33.6 um
     - (153.576, 56.16), N
   * - ``u_ctrl.u_xlate.g_table[0].u_ram.u_macro``
     - ``fakeregfile_128x64``
     - (163.728, 56.16), FN
   * - ``u_ctrl.u_xlate.g_table[1].u_ram.u_macro``
     - ``fakeregfile_128x64``
     - (182.466, 56.16), N
   * - ``u_axi.u_fill_stage.u_macro``
     - ``fakeregfile_64x64``, 8.36 by 28.0 um
     - (15.282, 58.32), N
   * - ``u_axi.u_spill_stage.u_macro``
     - ``fakeregfile_64x64``
     - (15.282, 140.4), N

Each pipe has one bank pair in the middle band and one in the top arm
(pipe ``p`` owns banks ``4p`` to ``4p+3``). No macro lies in the notch,
and bank 15, the east end of the top arm, ends 8.4 um west of it.

.. list-table:: Mean clock arrival at the port registers, svu_b16 (relayout_05)
   :header-rows: 1

   * - clock
     - SS
     - TT
     - FF
     - port skew at SS
   * - ``clk_core``
     - 255.8 ps
     - 186.2 ps
     - 147.9 ps
     - 17.1 ps of 62.5
   * - ``clk_axi``
     - 151.6 ps
     - 112.7 ps
     - 91.3 ps
     - 5.1 ps of 50
   * - ``clk_reg``
     - 88.5 ps
     - 62.0 ps
     - 47.1 ps
     - 1.3 ps of 500

The port budgets count from these mean arrivals, as for ``svu``, and the
``shift`` mode has the same arrivals. The clock-pin slew is 50.9 ps at TT
(at most 60). The trees reach 16,504 clock pins.

Hold at FF is +8.4 ps, on a scan path between two stack registers of
pipe 3. The worst hold path of the level does not start at a port. The
worst from a port is +9.4 ps, from ``axi_bresp[1]`` into its input
register, and relies on the minimum outside delay of 0. The worst from a
scan-input port is +18.0 ps, from ``scan_in[9]`` (all at FF in ``func``,
from the sign-off timing of relayout_05). Under the hand-off constraints
every register pin kept the project's slack within 0.5 ps on the layout of
relayout_05 (``make handoff-check``). The parent's hold margin at the ports must be taken from the
hand-off views, as for ``svu_1g``.

.. list-table:: Scan chains of svu_b16, from the chain list of the relayout_05 layout
   :header-rows: 1

   * - chains
     - clock
     - flops each
   * - 0 to 13
     - ``clk_core``
     - 1,131 (chains 0, 2, 5, 8 and 11) or 1,132 (chains 1, 3, 4, 6, 7, 9,
       10, 12 and 13)
   * - 14
     - ``clk_axi``
     - 584
   * - 15
     - ``clk_reg``
     - 41

* The chains hold 16,468 scan flops, and with the 15 flops that have an
  asynchronous clear they account for the 16,483 registers of the routed
  netlist. Chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]``, no chain
  mixes clocks and none ends on the first stage of a synchronizer.
* As for ``svu``, each flop inverts the stream, so patterns must come from
  the routed netlist and the chain list written beside it
  (``build/svu_b16/results/scan_chains.txt``).
* ``make scan-shift-b16`` traces every chain of the routed netlist and
  shifts a random stream through all 16 at once, without cell delays. It
  passes on the routed netlist of relayout_05.

Its hand-off views are written by ``make handoff`` into
``build/handoff/svu_b16``, the same set as for ``svu_1g`` (*Hand-off
views*): GDS, both netlists, SPEF, Liberty and SDC per corner (SDC per
mode too), the LEF abstract with the notch open at the derivative's
coordinates, the timing and IR reports of its sign-off run, and the
manifest. They are written from the routed database of its flow with the
updated kit's files of ``build/kit``, and the SDC files from
``constraints/svu_func.sdc`` and ``constraints/svu_shift.sdc``, the
constraints of ``svu``.

Low-power revision svu_lp
-------------------------

``svu_lp`` is ``svu`` with its macro clocks gated. It has the function,
pipeline, ports, constraints, modes and scan chains of ``svu``, and its
outline, pins, pin order and layers, macro places, grid and feed points
are those of ``svu``'s routed layout. Sign-off holds the outline and pins
(``frozen``), and ``make check-macros-lp`` holds each macro's place and
orientation. It is built on the updated kit. The parent takes it in place
of ``svu`` with no physical change. Only the views change: the netlists,
LEF abstract, timing models and hand-off SDCs of ``build/handoff/svu_lp``.
Its layout holds spare cells (*Spare cells* below), and its figures come
from its sign-off run relayout_04 (SIGNOFF PASS, commit c8285cd).

.. image:: layout_lp.png
   :width: 400

The routed layout of ``svu_lp`` with its spare cells in white (drawn
by ``flow/layout_image.py``), with the macros in the places of ``svu`` and
pipes 0 to 3 in blue, orange, green and pink.

Each of the 22 macro clock pins is driven by its own ICGx5 gate, which
stands beside the pin in the place of the BUFx6f of ``svu``. A gate passes
an edge only in a cycle in which its port is accessed: a bank's ``ce_in``,
a table's read or write enable, and each side of a staging macro in its own
clock. In scan shift ``scan_en`` opens every gate, so every macro clock runs
as in ``svu``. The translation queues, the pipes' skid and second request
registers and the crossing FIFOs' entries are gated by their load
conditions too.

.. list-table:: svu_lp against svu
   :header-rows: 1

   * - figure
     - ``svu`` (relayout_05)
     - ``svu_lp`` (relayout_04)
   * - power at TT on the workload, one unit
     - 118.19 mW
     - 71.98 mW
   * - power of 84 units
     - 9.93 W
     - 6.05 W
   * - setup at SS, hold at FF
     - +62.9 ps, +8.6 ps
     - +78.4 ps, +5.5 ps
   * - static IR drop, VDD / VSS
     - 1.31 / 2.18%
     - 0.54 / 0.79%
   * - mean ``clk_core`` arrival at the port registers, SS / TT / FF
     - 286 / 207 / 164 ps
     - 262 / 190 / 151 ps
   * - mean ``clk_axi`` arrival at the port registers, SS / TT / FF
     - 149 / 111 / 90 ps
     - 151 / 112 / 90 ps
   * - mean ``clk_reg`` arrival at the port registers, SS / TT / FF
     - 74 / 52 / 39 ps
     - 88 / 60 / 45 ps
   * - ``clk_core`` arrival at the 20 macro clock pins of that clock, SS
     - 219.2 to 371.3 ps
     - 235.5 to 373.0 ps
   * - ``clk_axi`` arrival at the 2 macro clock pins of that clock, SS
     - 213.5 to 218.5 ps
     - 230.1 to 232.3 ps
   * - worst macro clock pin slew, SS / TT / FF
     - 44.1 / 29.9 / 22.5 ps
     - 54.5 / 36.9 / 27.8 ps

The port budgets count from these mean arrivals, so a parent that times
the block from its hand-off SDCs needs no change. The macro rows come from
``make macro-clock-arrivals`` on each level's hand-off netlist and
parasitics, one corner a session. Each gate takes the tree leaf nearest to
its macro, so the arrivals differ from those of ``svu`` pin by pin. At SS
the fill staging macro's ``clk_core`` pin is clocked 121 ps earlier than in
``svu``, the clock pins of banks 6, 9 and 10 are 115 to 141 ps later, and
the two ``clk_axi`` pins 14 to 17 ps later. The depth table's two clock
pins, which were clocked about 100 ps early on the earlier layouts, are now
within 12 ps of ``svu``. Their hold at FF is part of the macro-input figure
below.

The clock-pin slew of the level is 55.4 ps at TT against the limit of
60 ps. The worst hold slack at a macro input is +20.4 ps at FF
(relayout_04), against a worst of +16.2 ps in ``svu`` (relayout_05), both
from ``make macro-hold``.

The power saving rests on the kit's SRAM views, which charge 1.345 pJ on
every clock edge whether or not the macro is selected, and which are
typical-only. Of the 46.2 mW saved, 43.8 mW is macro clock power
(``make lp-power`` on ``svu`` of relayout_05 and ``svu_lp`` of
relayout_04). Product
memories usually charge a deselected cycle far less, and on them the saving
is the deselected-cycle energy that their views give plus the load of the
clock pins. Every macro figure here is an estimate.

The bench workload moves no page to or from memory, so the staging macros
and the depth table draw no clock power in it. A spilling or filling unit
opens their gates. By the kit's views each open macro clock pin costs
2.15 mW at 800 MHz and 2.69 mW at 1 GHz. A spill opens the spill staging
macro's write side (``clk_core``) and read side (``clk_axi``) and the depth
table's two ports, and a fill the same on the fill staging macro. So a unit
that spilled in every cycle would add about 9.1 mW, and one that spilled
and filled in every cycle about 14.0 mW. A gate opens only in the cycles of
an access, so the mean is this bound times the share of such cycles. These
are estimates from the views, not from a power run.

Spare cells
~~~~~~~~~~~

``svu_lp`` holds 62 groups of 20 spare cells, 1,240 cells or 1.33% of its
92,905 standard cells, for fixes made in metal only (``make
check-spares-lp`` on the routed DEF of relayout_04). Each group has two
XNOR2x1, an XOR2x1, two NAND2x1, two NOR2x1, a NAND3x1, a NOR3x1, an
AND4x1, an AND2x2, an OR2x2, an AOI22x1, an OAI22x1, two INVx2, a BUFx4f,
an SDFHx1 and its own TIELOx1 and TIEHIx1. Every input is tied to the
group's tie cells, every output is open, and the combinational cells are
``dont_touch``. The spare flop's clock is tied low and it is on no scan
chain, so an ECO that uses it must stitch it into a chain. The groups
stand on a grid over the rows, on a denser grid over the spill engine,
the allocator and the register port, and beside the few cells of those
units that lie far from both grids (41, 18 and 3 groups). No cell of those
units lies more than 20.3 um from a group (11.2 um for 95% of them). The grid over those
units has an 18 um pitch, so that the count stays within 1.00 to 1.50% of
the cells. The picture above shows them.

The spare cells take 151.9 um2, 1.12% of the standard-cell area (``make
check-spares-lp``), and leak 1.7 uW at TT, 0.07% of the level's
2.34 mW (summed from the per-instance power table of the relayout_04
sign-off run).

Metal-only ECO svu_lp_meco
--------------------------

``svu_lp_meco`` is ``svu_lp`` with one functional fix made in metal only,
on spare cells of ``svu_lp``'s routed layout. A background fill (choice 6
of the control notes) now asks for a page only while the free count is
above SPILL_LOW, or while SPILL_LOW is 0. An idle unit with the free count
at SPILL_LOW and a context with pages in memory no longer takes and returns
a page in a loop, and so no longer spills the oldest pages of deep contexts
on AXI for no request (*Control units*, section *Fill request in
svu_lp_meco*). One spilling episode can still start when a prefetch takes a
page in the same cycles as the fill's page. The other five levels keep the
loop.

The level is laid out on the routed layout of ``svu_lp`` of relayout_04
and is not signed off. Its sign-off run (relayout_04) ends SIGNOFF OPEN on
one item: in the sign-off command's gate-level run of the routed netlist,
the locked directed test does not reach its starved-fill case from any
start state, while the other eleven tests pass and its run of the
synthesized netlist passes. The project's own netlist simulation of the
routed netlist passes all twelve locked runs (``make bench-meco-routed``),
so the item is a tool row in ``signoff/pending``. Its frozen, equiv, rtl,
slack, electrical, clocks, IR and power checks passed, with setup +78.4 ps
at SS, hold +5.6 ps at FF, 71.99 mW and a drop of 0.54 / 0.79%, within
0.1 ps and 0.01 mW of ``svu_lp``'s figures. The parent should not take this level until it
signs off.

The fix is a 10-bit equality of the free count and SPILL_LOW, a zero test
of SPILL_LOW and the blocking term, ANDed into the logic that drives the D
pin of ``u_ctrl.u_spill.fill_page_request``, which carries the request. The
free count is not a register on this base, so each of its bits is tapped
from a net behind the allocator's count registers that follows it. The fix
uses 26 spare cells from 8 groups (5 XNOR2x1, 5 XOR2x1, 5 AND4x1, 2 AND2x2,
a NOR3x1, a NAND3x1 and 7 INVx2) and no spare flop. Every other cell,
fill, tap and decap keeps its place, and the clock tree, ports, pins and
outline are ``svu_lp``'s. 60 nets have new wiring: 26 new nets between
spare cells and 34 nets of the base, among them the 21 that gained a branch
to a spare input (the free count, SPILL_LOW and the waiting fill). The
wires are on M1 to M4 with vias V1 to V3, so the fix changes seven masks,
M1, V1, M2, V2, M3, V3 and M4, and leaves V4 and every layer above
unchanged. Sign-off's frozen check holds those layers and the base layers
against ``svu_lp``'s final DEF. ``make meco-change-list`` writes the full
list of instances, connections, nets and layers into
``build/svu_lp_meco/change_list.rst``, and ``runs/meco_change_list.rst``
is the copy of the list for the layout of relayout_04.

.. image:: layout_meco.png
   :width: 400

The routed layout of ``svu_lp_meco`` with its spare cells in white and the
26 that the fix uses in red (drawn by ``flow/layout_image.py``).

Once it signs off, the parent takes ``svu_lp_meco`` in place of
``svu_lp`` with no physical change: outline, pins, pin order, layers, macros, grid, feed points and
clock tree are the same. The netlists and timing models of
``build/handoff/svu_lp_meco`` replace those of ``svu_lp``, and the base
layers of the GDS are unchanged, so a chip that carries ``svu_lp`` takes the
fix as a new set of the seven masks above.

Power by group
--------------

The parent carries one unit per ray-tracing core, up to 84 in a part, and
budgets leakage and clock power per unit. The tables below split the power
of each level's sign-off power run (the bench workload, mode ``func``, TT,
with the activity of a run without cell delays) into the groups of the
sign-off report. ``scripts/power_groups.py``, the script of
``make power-groups``, wrote them from the power reports
(``power/instances.tsv`` and ``report.json`` of each level's run), those
of ``svu``, ``svu_eco``, ``svu_1g`` and ``svu_b16`` from relayout_05 and
those of ``svu_lp`` and ``svu_lp_meco`` from relayout_04. The power run of
``svu_lp_meco`` passed, but its sign-off run
as a whole ended open. The script fails unless each group sums to
the report's own figure.

* *Macros, Liberty* is what the macros' Liberty views give. The SRAM views
  are typical-only, so every macro figure is an estimate.
* *Macros, limits' figures* is the fixed power per macro that the
  specification's limits add for each instance (``power.macro_mw``).
* *Clock network* holds the clock buffers and the clock gates; the clock
  pins of the flops count under *Sequential*.
* Leakage is at TT. The sign-off power run reads no other corner, so no
  leakage at SS or FF is given here.

.. include:: power_groups.rst

Hand-off views
--------------

``make handoff`` builds the views of each level into
``build/handoff/LEVEL``: ``svu`` (the frozen database), ``svu_eco`` (the
ECO database), ``svu_1g``, ``svu_b16``, ``svu_lp`` and ``svu_lp_meco``,
from each level's routed layout and sign-off run. The six folders hold the
same set, and the ECO folder adds the ECO scripts and its change list.

.. list-table::
   :header-rows: 1

   * - view
     - copies
   * - GDS
     - one
   * - netlist with physical cells (taps, fill and decap)
     - one
   * - netlist without physical cells
     - one
   * - SPEF
     - one per corner (SS, TT, FF)
   * - LEF abstract
     - one
   * - Liberty
     - one per corner (SS, TT, FF)
   * - SDC
     - one per mode (``func``, ``shift``) and corner
   * - timing and IR reports
     - those of the database's sign-off run
   * - ECO scripts and change list
     - ``svu_eco`` only
   * - manifest
     - one

Each SDC has the port delays resolved at its own corner, because they count
from the mean clock arrival of that corner. The manifest gives the size and
checksum of every file, the commit, the sign-off run with its verdict, and
the kit files that the views were written with.

``make handoff-check`` reads every view of the six folders back, each
against its own outline and notch. It fails if a file differs from the
manifest, if the sign-off run judged another layout
than the views came from, if a shape of the GDS or of the abstract enters
the notch, if the abstract's pins differ from the netlist's ports, if a
netlist does not link, if a net of a SPEF lacks parasitics, or if the slack
under an SDC differs from that of the project's constraints.
``make handoff-check-bad`` spoils copies of the views of ``svu``,
``svu_b16``, ``svu_lp`` and ``svu_lp_meco``, 15 cases each and at least one for every kind of view, and
requires the check to fail on exactly the item that each case names.
``make signoff`` writes the views and runs both checks. On the views of
relayout_05 ``make handoff-check`` passed 15 of 15 items for each of
``svu``, ``svu_eco``, ``svu_1g`` and ``svu_b16``, and ``make
handoff-check-bad`` passed 15 of 15 cases on ``svu`` and ``svu_b16``. The
views of ``svu_lp`` and ``svu_lp_meco`` are those of relayout_04, where
both checks passed in the same way.
