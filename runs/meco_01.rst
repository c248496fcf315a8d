Metal-only ECO svu_lp_meco: edit, routing and bench (meco_01)
==============================================================

The ECO edits the final database of ``svu_lp`` (lp_05) on its spare cells
and routes the changed nets with every other net held. This record covers
the RTL and bench patches, the edit, the equivalence before routing, the
routing attempts and the bench runs, on the flow of commit 30b7302 and its
successors up to 0eeb588. The sign-off is in ``runs/meco_02.rst``.

RTL and bench
-------------

``eco/svu_lp_meco.patch`` adds one term to the request of
``u_ctrl.u_spill``::

   assign fill_request_allowed = |waiting_fill_candidates || (free_count != cfg_spill_low) || (cfg_spill_low == '0);

The plan's term had no third part. With it, the locked ``+test=directed``
failed on ``svu_lp_meco``::

   push waits with thresholds 0/0: case not reached (FREE_PAGES 0 and 0 spills, expected 0 and at least 1)

At SPILL_LOW 0 with no page free, ``svu_lp``'s background fill asks for a
page, spilling starts and reclaims context 0's spare page, which the test
needs. With the plan's term the fill does not ask, context 0 keeps its
spare, and no push waits. The specification lets a fill start while the
free count is at least SPILL_LOW, which always holds at 0, and the loop
cannot occur there, so the term lets the request through at SPILL_LOW 0
(``doc/design_review.rst``, after DR-32).

The directed test ``spill_low_idle`` (``eco/svu_lp_meco_tb.patch``) brings
context 0 to three pages with no spare held, pushes 16 other contexts to
five pages, writes SPILL_HIGH 302 and SPILL_LOW 293 with 293 pages free,
reads them back, makes the last crossing and watches AXI for 2,000 cycles.
The sign-off bench holds twelve runs at most, so the test runs after the
locked latency test in its run (``+test=latency +then=spill_low_idle``),
after a reset of the unit. The locked model predicts no spill or fill
traffic, so it needed no change.

.. list-table::
   :header-rows: 1

   * - run
     - ``svu_lp``
     - ``svu_lp_meco``
   * - RTL, ``+test=spill_low_idle``
     - fails, spill write on AXI 41 cycles into the window
     - passes, no AXI traffic in the window
   * - RTL, ``+test=latency +then=spill_low_idle``
     - fails, spill write on AXI
     - passes
   * - synthesized netlist, both runs
     - fail, spill write on AXI
     - pass
   * - the 12 runs of the ECO's bench
     - not run
     - 12 of 12 pass, about 9 s together

The error on ``svu_lp``'s RTL::

   ERROR 2837.137 ns core_cycle=2270 test=spill_low_idle: spill write on AXI 41 core cycles into the idle window, page 0 of ctx 8 at 8863a0080000, with the free count at SPILL_LOW and no request

Edit
----

``eco/meco_edit.tcl`` reads the polarity of every flop it uses from its D
pin with all three resets held by case analysis. Both flops of DR-29 store
the true value::

   polarity: u_ctrl.u_spill.fill_page_request$_SDFF_PP0_ D carries the request
   polarity: u_ctrl.u_spill.fill_page_first$_SDFF_PP0_ D carries the waiting fill

The request's D net runs 20 um on M4 and M5 from an AND5, so the term goes
on the AND5's input ``A`` (``_100928_/A``) and the D net keeps its wires.
The waiting fill is taken from the OR3 behind the D net's reset gate
(``_050403_``, on M4 and below), whose D net reaches M6. Each bit of the
free count and of SPILL_LOW is taken from its QN net or a net behind up to
three inverters, preferring nets on M4 and below. Only ``free_count[6]``
had none: both of its nets carry an M5 jog. The nearest free spare of each
type to the centroid of the pins it joins is taken, with the AND5 input
counted for the gates past the taps. 29 spares of 11 groups were used, and
65 nets changed: 29 new, 21 tapped, 14 tie nets and the AND5 input net.

The edited netlist was proved equal to the resynthesized patched RTL before
routing (``make meco-edit-equiv``), with the equivalence checker's verdict
equivalent.

Slack behind the taps
---------------------

``make meco-tap-slack`` found the endpoints behind the 21 tapped nets and
read their slack from ``svu_lp``'s sign-off (lp_05). The worst setup slack
behind any tap is +91.1 ps at ``setup_state[1]``, the level's own worst
path, so no tap needed isolating with a spare BUFx4f (bound 50 ps)::

   tap slack: 1717 endpoints behind 21 taps, 0 without a setup check in the table (clock gates, macro pins or scan inputs)
   tap slack: every tap leaves at least 50 ps of setup slack, so no tap is isolated

Routing
-------

Each attempt ran in a scratch session from the edited DEF in which every
untouched net was made special with its wires as special shapes (89,304
nets, 2.09 million shapes).

.. list-table::
   :header-rows: 1

   * - attempt
     - result
     - what followed
   * - taps on M4 and below only
     - the edit stopped: no such tap of ``free_count[6]``
     - a tapped net keeps its wires and the router adds the branch
   * - one pass, router's top layer M4
     - five tapped nets with wire above M4 routed anew (DRT-9675)
     - the taps now prefer nets on M4 and below, and the waiting fill and
       the request term moved off the nets with M5 and M6 wires
   * - one pass, router's top layer M7
     - 0 violations, but the frozen check failed on V4 to M7: the new nets
       left the M2 to M4 guides, 56 of them onto M5
     - the router's top goes back to M4
   * - two passes, the second (the M5 jog of ``free_count[6]``'s tap) with
       a top of M5
     - frozen failed on V4 and M5 with one change, a new VIA45 of
       ``_019630_``
     - obstructions on M5 in 5 um tiles around the second pass's nets,
       except the tile of the jog
   * - the same, obstructions over the whole die
     - 91,264 violations, all between held wires and the obstructions
     - obstructions within 10 um of the pass's nets, and only violations
       that name a routed net are counted
   * - the same, obstructions near the pass
     - 0 violations on the routed nets in both passes, and layers changed
       M1 to M4 only
     - kept

``make meco-change-list`` on the final DEF::

   change list: 29 spare cells, 65 nets rewired, layers changed: M1 V1 M2 V2 M3 V3 M4; unchanged: V4 M5 V5 M6 V6 M7 V7 M8 V8 M9 V9 Pad

Only the 65 changed nets have new wiring. ``make check-meco`` found every
component, fill and tap included, in its place, and no pin of a base cell
on another net but ``_100928_/A``.

What was not done: hold at FF in the edited region is compared in
``runs/meco_02.rst``, from the two sign-off runs.
