Grade 1.0 GHz: bar list before the floorplan repair, ECO stage, signed off
==========================================================================

``make scan-shift-1g`` failed on the layout of ``runs/grade_02.rst``::

   error: no model for AND2x2_ASAP7_75t_R, AND2x4_ASAP7_75t_R, ..., INVxp33_ASAP7_75t_R, ...
   FAIL scan shift (3 of 3 checks failed)

The routed netlist held 26,039 RVT cells, and the floorplan DEF 38,285,
although synthesis had used none. The flow's floorplan step repairs setup
(``unbuffer``, ``sizeup``, ``swap``, ``vt_swap``) before any stage has
read the bar list, and at 1.0 GHz it had work to do, which at 800 MHz it
never had. ``flow/footprint_1g.tcl`` now applies the bar list right after
the floorplan is drawn, ahead of that repair, for the grade alone.

Rebuilt layout
--------------

``make final-1g`` on commit 26b8172 (6 threads) gave no RVT and no xp logic
cell. Placed timing by part at SS (``make placed-parts-1g``, ideal clocks)
had one part short, a different one from grade_01:

.. list-table:: worst setup endpoint of each part, placed, ``func`` at SS
   :header-rows: 1

   * - part
     - plan at 1.0 GHz (ps)
     - grade_01 (ps)
     - grade_03 (ps)
   * - table landing forwarded into stage C (worst pipe)
     - -92.8
     - +106.7 (pipe 2)
     - -24.6 (pipe 1)
   * - allocator free-page search
     - -139.4
     - +42.0
     - +40.6
   * - spilled-depth table write
     - -152.5
     - -13.5
     - +41.0
   * - spill and fill engine
     - -134.9
     - +8.4
     - +48.6
   * - translation tables and queues
     - -107.2
     - +102.0
     - +114.9
   * - pipe logic (worst pipe)
     - -78.4
     - +161.5 (pipe 3)
     - +121.9 (pipe 2)
   * - same-context forwarding (worst pipe)
     - -68.6
     - +125.8 (pipe 0)
     - +144.2 (pipe 1)
   * - far crossbar (worst)
     - +68.8
     - +138.8
     - +218.8
   * - port paths (worst output, worst input)
     - about +30
     - +159.5, +151.1
     - +120.3, +143.2

The flow read +13.4 ps of setup after the clock tree, +14.2 ps after
global routing with no overflow, and +23.0 ps setup and +2.7 ps hold at FF
after detailed routing, with no router violation. SLVT cells were 8.8% of
the placed cells.

Sign-off of the routed layout failed one item::

   FAIL  electrical   12 of 13 items passed, 893 s
         fail port_buffers: 1 ports meet logic with no buffer or pad between: axi_rdata[6]

The setup repair had merged the input buffer of ``axi_rdata[6]`` into an
``AO22x1`` (``remap11897``), which the port now drove directly. We stopped
that run.

ECO stage
---------

``flow/eco_1g.tcl`` (``make eco-final-1g``) runs on the routed database. It
finds every input port whose net reaches a cell other than a buffer or
inverter, inserts a ``BUFx4`` after it, legalizes only the new cells, routes
the touched nets again and streams the GDS with the updated LEFs. An output
port driven by anything but a repeater or tie cell stops it. On this layout
it inserted one buffer and routed two nets again, and the flow's own timing
stayed at +23.0 ps setup and +2.7 ps hold.

The recorded run, ``signoff run signoff/svu_1g.toml -j 6 --record`` on
commit 31a1fde::

   PASS  frozen       3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        45 of 45 items passed, 905 s
   PASS  ir           2 of 2 items passed
   PASS  goals        9 of 9 items passed, 0 s
   N/A   record       29 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS svu_1g: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table:: the grade's figures, grade_02 against grade_03
   :header-rows: 1

   * - figure
     - grade_02 (RVT and xp cells in)
     - grade_03
   * - setup, ``func`` at SS
     - +38.4 ps
     - +33.6 ps
   * - hold at SS / FF
     - +18.7 / +7.7 ps
     - +15.8 / +1.1 ps
   * - VDD / VSS drop
     - 1.27 / 1.63%
     - 1.03 / 1.65%
   * - power at TT
     - 145.6 mW
     - 145.6 mW
   * - cell area
     - 12,976 um2
     - 12,832 um2
   * - placed cells
     - 87,283
     - 85,584
   * - clock pin slew at TT
     - 54.3 ps
     - 53.4 ps
   * - port skew at SS (``clk_core``)
     - 22.2 ps
     - 17.7 ps

The worst hold endpoint at FF is ``scan_in[13]`` into the scan input of
``u_ctrl.g_pipe[3].u_pipe.rsp_empty`` (+1.1 ps), which passes but leaves
little margin. The worst setup endpoint is in the spill and fill engine.
``make ir-share-1g`` read VDD at 1.028%, within the 1.31% share.

Own checks on this layout: ``make check-floorplan-1g`` (SLVT 8.8%), ``make
withdrawn-1g`` (0 withdrawn cells in 64,060 synthesized and 221,153 routed
instances), ``make equiv-1g`` (equivalent), ``make scan-shift-1g`` (16
chains over 15,853 flops traced and shifted), ``make reset-x-netlist-1g``
(5 cases) and ``make grade-bench`` (10 of 10) all passed, and the bad cases
``make ir-share-1g-bad`` and ``make grade-bench-bad`` failed as listed.

Per part, against svu_eco at 800 MHz
------------------------------------

``make timing-compare`` on the sign-off runs of ``svu_eco`` (800 MHz,
``runs/signoff_06.rst``) and of the grade gives the worst setup endpoint of
each part, ``func`` at SS. Every part keeps room at 1.0 GHz. The parts
that the plan expected to fall short by 69 to 153 ps kept +33.6 to
+69.6 ps, since synthesis and repair at the grade's clock did what the
plan's per-part scaling of the ECO's slack could not count on.

.. list-table:: worst setup endpoint of each part, ``func`` at SS (ps)
   :header-rows: 1

   * - part
     - ``svu_eco`` at 800 MHz
     - ``svu_1g`` at 1.0 GHz
   * - spilled-depth table write
     - +90.0
     - +50.7
   * - allocator free-page search
     - +103.1
     - +33.6
   * - spill and fill engine
     - +107.6
     - +34.1
   * - translation tables and queues
     - +135.3
     - +46.7
   * - table landing forwarded into stage C
     - +149.7
     - +69.6
   * - pipe logic
     - +164.1
     - +64.7
   * - output port path of a pipe
     - +172.7
     - +90.8
   * - same-context forwarding in stage C
     - +173.9
     - +90.2
   * - input port path of a pipe
     - +196.7
     - +111.7
   * - AXI port path
     - +248.5
     - +123.7
   * - register port
     - +255.3
     - +119.6
   * - AXI master
     - +304.4
     - +195.3
   * - core reset release fan-out
     - +310.3
     - +73.6
   * - far crossbar
     - +311.3
     - +181.4
   * - spill staging macro input
     - +314.0
     - +328.4
   * - home crossbar
     - +317.5
     - +159.6
   * - fill staging macro input
     - +318.3
     - +405.8
   * - scan path into a scan input
     - +356.4
     - +262.8

Hand-off
--------

``make handoff`` wrote the grade's views from the ECO database and the
recorded run (32 files), and ``make handoff-check`` read every one back::

   build/handoff/svu_1g/manifest.toml: 32 files, commit 54d4f52e058f, SIGNOFF PASS svu_1g
   15 passed, 0 failed
