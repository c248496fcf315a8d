Sign-off of the remaining levels on the mended RTL (relayout_02)
================================================================

``runs/relayout_01.rst`` left ``svu_eco``, ``svu_1g``, ``svu_b16`` and
``svu_lp_meco`` laid out on the mended RTL but not signed off. This run
takes them up in the clone of relayout_01, brought to the commit named with
each figure, with the lock folder beside it. Each level was signed off
with ``signoff run signoff/LEVEL.toml --record``, two runs at a time.

Layouts
-------

``make final eco-final`` and ``make final-1g eco-final-1g`` on the clone
repeated the detailed route of ``svu`` and ``svu_1g`` from their global
route, since the route hook had changed since those stages ran. The final
DEF of ``svu`` came out byte for byte equal to the one that relayout_01
signed off (SHA-256 a72a44c9...), and so did that of ``svu_lp`` after
``make final-lp`` with the new repair script (917e5e58...). The ECO stage
of ``svu_1g`` made the same two hold buffers and the same clock leaf
resize as in relayout_01.

``svu_b16`` failed clock pin slew twice in relayout_01 on one leaf,
``clkbuf_leaf_132_clk_core``. We read its sinks on the routed database:
58 registers over a box of 29 by 24 um, already driven by a BUFx12f, the
largest buffer of the tree's list. With the router's extraction the leaf
reads 79 ps at SS, and 60.9 ps at TT with sign-off's TT parasitics (sign-off
read 60.77 ps). Its slew is mostly wire, so it scales less between corners
than the cell-bound leaves that set the 85 ps bound, and a larger buffer is
not to be had. The repair after routing (``flow/route_eco.tcl``) now splits
such a leaf: a buffer of the largest size whose register sinks still read
above ``ROUTE_ECO_CLOCK_SPLIT`` at SS keeps the half of its sinks nearer to
it, and the other half moves to a second buffer of the same size on the
same input net, placed at that half's centre. Only buffers that drive no
other tree buffer are split, after a first try split the root buffer
``clkbuf_0_clk_core`` as well. ``svu_b16`` sets the split at 75 ps and the
drive bound at 82 ps, which also takes ``clkbuf_leaf_56_clk_core`` (BUFx6f,
48 sinks, 84.8 ps at SS and 59.3 ps at TT) one size up. The repair then
resized 37 tree buffers, split the one leaf into 29 and 29 sinks, and
buffered one staging macro input (-5.6 ps at FF in the router's view);
detailed routing ended at 0 violations. With the router's extraction no
register clock pin then read above 58 ps at TT. ``svu_lp`` does not set the
split, and its final DEF is unchanged.

``make synth-meco meco-final`` rebuilt the metal-only ECO on ``svu_lp``'s
signed-off layout: 29 spare cells and 64 nets, with 0 violations on the
routed nets. ``make meco-change-list`` then found changes on M1, V1, M2,
V2, M3, V3 and M4 only, and wrote ``runs/meco_change_list.rst`` anew.

Sign-off
--------

``svu_1g`` (``-j 6``, 50 min) and ``svu_eco`` (``-j 4``) went side by
side at commit dfa9107, then ``svu_b16`` (``-j 6``) at 5664890 beside
``svu_lp_meco`` (``-j 6``). No run was stopped. The machine's memory in use
stayed at or below 41 GB of 47, sampled every 20 s.

::

   SIGNOFF PASS svu_1g: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS svu_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS svu_b16: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - ``svu_eco``
     - ``svu_1g``
     - ``svu_b16``
   * - setup at SS
     - +89.9 ps
     - +28.8 ps
     - +90.5 ps
   * - hold at SS / FF
     - +20.2 / +7.7 ps
     - +15.9 / +5.3 ps
     - +17.5 / +3.3 ps
   * - power at TT
     - 118.44 mW
     - 145.91 mW
     - 141.89 mW
   * - static drop VDD / VSS
     - 1.31 / 2.18%
     - 1.27 / 1.61%
     - 1.73 / 1.50%
   * - clock pin slew (TT), port skew (SS)
     - 49.4, 23.0 ps
     - 56.9, 15.7 ps
     - 52.7, 21.7 ps
   * - placed cells
     - 86,597
     - 89,348
     - 94,969
   * - cell area
     - 12,965 um2 (goal at most 13,000)
     - 13,243 um2
     - 13,914 um2
   * - operations a cycle, pop latency
     - 3.10, 5 cycles
     - 3.10, 5 cycles
     - 3.36, 5 cycles

The ECO's cell area is 35 um2 under its goal of 13,000 um2, against 260
um2 on the layout of release 1.3, since the mended logic is about 2% larger. The
grade's clock pin slew fell from 64.4 to 56.9 ps with the upsized leaf,
and the derivative's from 60.8 to 52.7 ps with the split one; its port
skew stayed at 21.7 ps. Every run's mutant check passed with the same four
survivors as ``svu`` in relayout_01: the done FIFO's write-side reset
register stuck at 0 and the register port's reset level in the access
term (7 and 10, 8 and 10 in the derivative's draw), and 90 and 95. The
internal checks now catch the first two (``doc/test_plan.rst``).

``svu_lp_meco`` on the relayout_01 layout of ``svu_lp`` (``-j 6``, 49 min)
failed one item::

   SIGNOFF FAIL svu_lp_meco (not signed off): 28 passed; failed: gatesim; not applicable: antenna, rebuilt, levels, faults, record

Its frozen (18 of 18), equiv (6 of 6), rtl, bench, slack, electrical,
clocks, drop and power checks passed. Setup was +64.1 ps, hold at SS / FF
+6.1 / +0.95 ps, power 71.79 mW and drop 0.60 / 0.80%, the figures of
``svu_lp``. The bench passed 12 of 12 on the RTL, and the gate-level runs
of the synthesized netlist passed all twelve tests from all four start
states. On the routed netlist eleven tests passed and the directed test
failed from all four start states::

   ERROR 37892.810 ns core_cycle=30314 test=directed: starved fill: case not reached (FREE_PAGES 1 before
   and 1 during the wait, page 1 in memory 1 and read 0 times when the crossing pop was taken, pushing
   pipes idle 0 and held 215 pipe cycles, expected 0, 0, 1, 0, 0 and above 0)

The test builds its starved-fill case from pushes on pipes 1 to 3 while a
fill waits, and here they took three pages instead of four, so one page
stayed free and the case was not set up. We read the sign-off logs of the
three levels that hold the revision's netlists. In the sign-off command's
gate-level runs every routed netlist takes longer than its synthesized
netlist over the same test: the workload test ends at cycle 7,939 against
7,763 on ``svu``, ``svu_lp`` and ``svu_lp_meco`` alike, with the same
throughput in its measured window, and the directed test reaches its first
case 80 cycles later, which is one ``clk_reg`` period (8 core cycles) for
each of the ten register accesses that come before it. The equiv check proves the routed netlist of
``svu_lp_meco`` equal to its synthesized netlist register by register, so
the shift comes from how the runs meet the netlists. Our reading, not yet
checked, is that the bench samples ``reg_ack`` at the same ``clk_reg`` edge
that sets it, and sees it one edge later once the clock reaches the
register through the tree (``runs/open_items_01.rst`` probes the
handshake). ``svu`` and ``svu_lp`` pass under the same shift; the ECO's
case does not.

We then ran the locked bench on the ECO's netlists in the project's own
netlist simulator, with the kit's cell models and without timing. The
directed test on the routed netlist (tap, fill and decap cells taken out)
and on the synthesized netlist gave the same log line for line, both with
the first case at cycle 579 and the starved-fill case set up (FREE_PAGES 0
before and during the wait). ``make bench-meco-routed`` then passed all 12
locked runs on the routed netlist in 53 s, and its bad case, the routed
netlist with ``spare_g032_xnor2_0`` made an XOR, failed the added test on
the spill write as it must. So the sign-off command's gate-level runs treat
two netlists that its own equiv check proves equal differently, and the
item stands in ``signoff/pending`` as a tool row, with
``bench-meco-routed`` standing in. The level is not signed off.

``svu_lp`` and its ECO laid out again
-------------------------------------

The spare-cell check (``make check-spares-lp``) fails on the relayout_01
layout of ``svu_lp``: 87 groups and 1,740 spare cells with their tie
cells, 1.90% of 91,652 standard cells, against 46 to 68 groups and 1.00 to
1.50%. Every other item of the check passes. relayout_01 gave 1,300 from
the earlier layout. The flow's own line at global placement read 60 groups
on the control grid, the 15 um grid over the boxes of the spill engine
(86 by 80 um), the allocator and the register port, and 27 on the 30 um
grid over the rows. We ran the spare-cell script again on that run's
global placement with other control-grid pitches: 15 um gave the same 87
groups, 18 um 57, 20 um 51, 22 um 43 and 24 um 32. The first try at 20 um
read the pitch as an integer, which cut the boxes into too few points, and
gave 42 groups; the script now reads it as a real number.
``flow/config_lp.mk`` sets 18 um, the middle of the bounds.

``make final-lp`` on a clean clone of 9f353ec then placed 57 groups (32 on
the control grid, 25 on the rows), 1,140 cells, and the check passes at
1.26% of 90,431 standard cells, with every control cell within 22.2 um of
a group. The repair after routing upsized 20 tree buffers and needed no
hold buffer; its own extraction read setup +75.8 ps at SS and hold +3.4 ps
at FF. ``make synth-meco meco-final`` rebuilt the ECO on this layout: 29
spare cells, 62 nets, changes on M1 to M4 and V1 to V3 only, and the ECO's
own check passes. ``make bench-meco-routed`` passed 12 of 12 on its routed
netlist.

The first sign-off run of the new ``svu_lp`` failed only the frozen check,
since that clone held no ``svu`` layout for it to compare with. The run
was repeated with ``svu``'s final DEF of relayout_01 copied into the clone
(the same bytes, SHA-256 a72a44c9..., that ``make final`` gave again in
this record)::

   SIGNOFF PASS svu_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - relayout_01
     - relayout_02
   * - setup at SS
     - +64.1 ps
     - +90.4 ps
   * - hold at SS / FF
     - +6.1 / +1.0 ps
     - +13.9 / +3.2 ps
   * - power at TT
     - 71.79 mW
     - 71.74 mW
   * - static drop VDD / VSS
     - 0.60 / 0.80%
     - 0.76 / 0.80%
   * - clock pin slew (TT), port skew (SS)
     - 51.1, 19.6 ps
     - 53.4, 15.9 ps
   * - placed cells, of which spare cells
     - 91,652, 1,740
     - 90,431, 1,140
   * - cell area, utilization over the L-shaped core
     - 13,445 um2, 53.6%
     - 13,317 um2, 53.3%

Mutants 6, 10, 14, 90 and 95 survive in this level's draw, as in
relayout_01. ``svu_lp_meco`` (``-j 5``, 62 min) ended::

   SIGNOFF OPEN svu_lp_meco (not signed off): 28 passed; open: gatesim; not applicable: antenna, rebuilt, levels, faults, record

Its only miss is the directed test on the routed netlist, with the same
message at the same cycle as on the old base, which ``signoff/pending``
lists as the tool row above. Frozen passed 18 of 18, setup +90.4 ps, hold
at SS / FF +12.4 / +3.2 ps, 71.74 mW, drop 0.76 / 0.80%.

Own checks and hand-off views
-----------------------------

The steps of ``make signoff`` after the sign-off runs were run by hand,
one after another, in two clones. In the clone of the first runs (commit
caaaead, with the make files of 23bef17 copied in) they covered ``svu``,
``svu_eco``, ``svu_1g`` and ``svu_b16``: the timing and power tables, the
hand-off views of all six levels and both hand-off checks, and the own
checks up to ``power-groups-bad``. In the clone of 9f353ec they covered
the new ``svu_lp`` and ``svu_lp_meco``: their hand-off views and
``handoff-check``, ``lp-power``, ``macro-hold``, ``power-groups`` (with the
other four levels' runs linked in) and every own check of the two levels.
The remaining own checks of the first clone, which would have read the
relayout_01 ``svu_lp``, were stopped.

* Every check passed except the proofs against the RTL, which ended
  INCONCLUSIVE as listed: ``equiv-1g``, ``equiv-b16``, ``equiv-lp``,
  ``equiv-meco`` and ``meco-edit-equiv``. Their bad cases passed.
* ``handoff-check`` passed 15 of 15 items on each of the six levels, and
  ``handoff-check-bad`` passed on ``svu`` and ``svu_b16``. On ``svu_lp``
  and ``svu_lp_meco`` it ran only on the views of the relayout_01 base
  here, and on the current views in ``runs/open_items_01.rst``.
* ``meco-tap-slack-bad`` no longer failed at its bound of 100 ps, since
  every tap of the new layout keeps at least 110.2 ps. Its bound is now
  200 ps, and it fails as it must.
* ``make equiv`` of ``svu`` was run in CI's equivalence step, where it ends
  INCONCLUSIVE as a listed miss.

Records
-------

``--record`` renewed the figures of five levels in ``runs/signoff.csv``;
those of ``svu_lp`` and ``svu_lp_meco`` come from their runs on the new
``svu_lp`` layout, the latter ending open. ``doc/layout_1g.png``,
``doc/layout_b16.png``, ``doc/layout_lp.png`` and ``doc/layout_meco.png``
were drawn again from these layouts, ``runs/meco_change_list.rst`` from
the ECO on the new base, and ``doc/power_groups.rst`` from these sign-off
runs with ``svu`` from relayout_01.
