Held spills and the spilling threshold, and new layouts of every level (relayout_04)
====================================================================================

A spill chosen at four or more pages whose context is popped to three after
its write burst holds its clear, and its page stays on chip. The spill
engine still counted such a slot in ``spills_pending``, so ``below_high``
compared the free count plus the held slots with SPILL_HIGH. With k slots
held, spilling stopped at SPILL_HIGH - k, and an idle unit below SPILL_LOW
kept spare pages and contexts of four or more pages on chip for as long as
the pipes stayed idle. Commit 5887e6b leaves held slots out of the count
until their hold ends. The interface and the control notes now say that a
held spill is not in flight, and that its page, once freed, can take the
free count past SPILL_HIGH.

Rules bench
-----------

The new rules test ``held_spill_idle`` has two trials, an own spill held at
the write address channel while its context is popped to three pages, and
a four-page victim popped to three with AWREADY held (*Test plan*, section
*Rules bench*). On the RTL before the mend (3f4af03) it failed on all four
sets at seeds 1 to 5, in both trials::

   FAIL  svu          held_spill_idle    0.3 s  exit 0, ERROR 4523.710 ns core_cycle=3619 test=held_spill_idle: trial own_spill: FREE_PAGES 367 2016 cycles after the SPILL_LOW write, expected F + 1 = 368 within 2000 cycles

With the bound raised to 20,000 cycles in a scratch copy, FREE_PAGES stayed
at F in both trials. On the mended RTL the test passed on all four sets at
seeds 1 to 10, and ``make rules-tests`` passed 28 of 28.

.. list-table::
   :header-rows: 1

   * - trial (seed 1)
     - sets
     - F
     - FREE_PAGES reached
     - read
   * - own spill
     - ``svu``, ``svu_lp``, ``svu_lp_meco``
     - 367
     - 368, the spare page of X freed, no burst
     - 144 cycles after the SPILL_LOW write began
   * - own spill
     - ``svu_b16``
     - 495
     - 496
     - 144 cycles
   * - victim
     - ``svu``, ``svu_lp``, ``svu_lp_meco``
     - 372
     - 373, already while AWREADY was low
     - 72 cycles after AWREADY rose
   * - victim
     - ``svu_b16``
     - 500
     - 501
     - 72 cycles

Choice of run by level
----------------------

The mend changes the spill engine that every level shares, so each level
was built as in relayout_03: ``svu``, ``svu_1g``, ``svu_b16`` and
``svu_lp`` as new runs from the RTL, ``svu_eco`` as the kit-update ECO on
the new ``svu``, and ``svu_lp_meco`` as the metal-only ECO on the new
``svu_lp``, whose edit is the same fill request term as before.

Layouts
-------

``make signoff-layouts`` on a clean clone of 5887e6b built the six layouts
in about 12 minutes. The disk filled while the revision's result was
copied, so its repair after routing was deleted and run again before the
metal-only ECO. Two faults then needed changes to the flow.

* ``svu``'s whole sign-off failed hold at TT and FF, with every other item
  passing::

     fail hold/func/FF: -0.00703 ns (at least 0), g_bank[2].u_bank.access$_DFF_P_/QN to u_ctrl.u_spill.busy[37]$_SDFF_PP0_/SI; 30 of 33624 endpoints miss, by 0.08378 ns in all
     fail hold/func/TT: -0.002605 ns (at least 0), u_ctrl.u_xlate.queue[161]$_DFFE_PP_/QN to u_ctrl.g_pipe[2].u_pipe.g_context[6].second_q[0]$_DFFE_PP_/SI; 7 of 33624 endpoints miss, by 0.009084 ns in all

  The repair after routing had read hold at the fast corner on the routed
  wires (-9.8 ps, 24.6 ps in all), resized seven tree buffers, buffered the
  six endpoints under 5 ps and routed the changes. Its own extraction of
  the result then read -12.4 ps, 158.5 ps in all: the resized buffers' nets
  were routed anew after hold had been read. The seven TT misses are among
  the 30 at FF, most of them scan inputs in pipe 2. The repair now routes
  and extracts the resized buffers before it reads hold when
  ``ROUTE_ECO_HOLD_REROUTE`` is 1, which only ``svu`` sets (6bd8cc3,
  e9911e7). On the new extraction it buffered 152 endpoints up to -27.6 ps,
  most of them spill staging inputs and scan inputs, and its final
  extraction read setup +53.4 ps and hold +5.0 ps at the fast corner.
* The kit-update ECO on that ``svu`` found no hold miss on the updated kit,
  but the resizer's hold repair padded 785 endpoints that met hold and
  added 888 buffers, so the cell area read 13,020 um2 against the ECO's
  goal of 13,000 um2. Its sign-off was stopped, as was the one started on
  the ECO of the first ``svu`` once that level had failed. The ECO now gives one buffer
  to each endpoint under a 5 ps margin at the fast corner, as the repair
  after routing does (b9e4abf, 37b8801). It buffered 10 endpoints and
  changed 11 cells, for a cell area of 12,948 um2.

The repair after routing became a procedure for its legalization and
routing. ``svu_b16`` and ``svu_lp`` do not set the new variable, and their
repairs, run again at e9911e7, gave final DEFs, netlists and SDCs equal to
the signed-off ones line for line without comments, and GDS files that
differ only in the dates of their library and structure records. The
other stages did as before. The grade's ECO stage buffered one input port
and 16 endpoints and resized 13 tree buffers. The derivative's repair
resized 27 tree buffers and buffered no endpoint. The revision's repair
resized 4 tree buffers, took seven hold buffers whose slew read 467 to 499
ps in its own extraction to BUFx4, and buffered one scan input. The pictures in ``doc/``
were drawn anew from the final DEFs by ``flow/layout_image.py``.

Sign-off
--------

Each level was signed off with ``signoff run signoff/LEVEL.toml --record``
(signoff 1.6d), two runs at a time, in the same clone. ``svu_b16``,
``svu_1g``, ``svu_lp`` and ``svu_lp_meco`` ran at c8285cd, and ``svu`` and
``svu_eco`` on their new layouts at e9911e7 and 37b8801. The runs read::

   SIGNOFF PASS svu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS svu_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS svu_1g: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS svu_b16: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS svu_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN svu_lp_meco (not signed off): 28 passed; open: gatesim; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - ``svu``
     - ``svu_eco``
     - ``svu_1g``
     - ``svu_b16``
     - ``svu_lp``
   * - setup at SS
     - +62.9 ps
     - +50.0 ps
     - +30.8 ps
     - +99.0 ps
     - +78.4 ps
   * - hold at SS / FF
     - +16.7 / +3.1 ps
     - +17.4 / +3.0 ps
     - +12.2 / +3.3 ps
     - +15.0 / +3.5 ps
     - +11.1 / +5.5 ps
   * - power at TT
     - 118.18 mW
     - 118.37 mW
     - 145.89 mW
     - 141.90 mW
     - 71.98 mW
   * - static drop VDD / VSS
     - 1.31 / 2.18%
     - 1.31 / 2.18%
     - 1.07 / 1.63%
     - 1.73 / 1.49%
     - 0.54 / 0.79%
   * - clock pin slew (TT), port skew (SS)
     - 51.2, 24.0 ps
     - 52.9, 24.7 ps
     - 52.4, 21.3 ps
     - 50.9, 17.1 ps
     - 55.4, 17.9 ps
   * - synthesized, placed cells
     - 64,557, 86,212
     - the ECO of ``svu``, 86,222
     - 65,235, 90,284
     - 68,217, 93,906
     - 64,624, 92,905
   * - cell area, SLVT cells
     - 12,947 um2, 1.03%
     - 12,948 um2, 1.03%
     - 13,284 um2, 4.88%
     - 13,801 um2, 1.18%
     - 13,568 um2, 0.90%
   * - operations a cycle, pop latency
     - 3.10, 5 cycles
     - 3.10, 5 cycles
     - 3.10, 5 cycles
     - 3.36, 5 cycles
     - 3.10, 5 cycles

The cell counts and SLVT shares are read from the final DEFs, and the
synthesized counts from the runs' figures. ``svu_lp`` has 5,000 more
placed cells than in relayout_03 (87,904), of which about 3,000 are hold
buffers: its tree read 158 ps of skew at the flow's tree step against 118
ps before. Its utilization over the L-shaped core is 53.8%.

``svu_lp_meco`` ends open on the same item as in relayout_02 and
relayout_03. This run is the retry of the tool row in ``signoff/pending``
on the new netlists. Its other 28 items passed, the frozen items among
them, and the gate-level runs of the synthesized netlist passed every test.
On the routed netlist the locked directed test failed from all four start
states with the same message as before::

   fail final/test=directed: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: ERROR 37892.810 ns core_cycle=30314 test=directed: starved fill: case not reached (FREE_PAGES 1 before and 1 during the wait, ...

The project's own run of every locked test on the routed netlist (``make
bench-meco-routed``) passed 12 of 12, and its bad case failed as it must.
Its other figures lie within 0.1 ps and 0.01 mW of ``svu_lp``'s: setup
+78.4 ps, hold at SS / FF +11.1 / +5.6 ps, 71.99 mW, drop 0.54 / 0.79% and
clock pin slew 55.5 ps. ``make meco-change-list`` reads 26 spare cells and
60 nets rewired, on M1, V1, M2, V2, M3, V3 and M4 only.

Own checks
----------

We ran every target of ``SIGNOFF_OWN_CHECKS`` in the clone, one at a
time, beside the sign-off runs, and ran the targets that read ``svu`` or
``svu_eco`` again on their final layouts (``scan-shift`` and its bad
case, ``reset-x-netlist``, ``eco-check`` and its bad case, ``eco-equiv``
and ``eco-changes``). Every check passed and every bad case failed as it
must, except:

* The proofs against the RTL (``make equiv-1g``, ``equiv-b16``,
  ``equiv-lp``, ``equiv-meco``, ``meco-edit-equiv``) ended INCONCLUSIVE,
  as on the layouts before (``signoff/pending``). ``make equiv`` is not
  among the targets and was not run. Every proof of a placed netlist
  against its synthesized netlist passed EQUIVALENT, and the kit-update
  ECO's netlist proved EQUIVALENT to that of ``svu``.

``make handoff`` wrote the views of all six levels, each after its sign-off
run, and their manifests name 37b8801 with the recorded figures and the new
pictures as local changes. ``make handoff-check`` passed 15 of 15 items on
each of the six levels, and ``make handoff-check-bad`` passed 15 of 15
cases on each of ``svu``, ``svu_b16``, ``svu_lp`` and ``svu_lp_meco``.
``make worst-paths``,
``timing-compare``, ``power-groups``, ``macro-clock-arrivals``,
``lp-power`` and ``macro-hold`` ran on the sign-off runs above, and
``doc/power_groups.rst`` was written anew from them. ``power-groups-bad``,
``ir-share-1g`` (VDD 1.065% against a share of 1.31%), ``meco-tap-slack``
(2,221 endpoints behind the 21 taps, each tap with at least 50 ps of setup
slack) and ``meco-edit-hold`` (194 endpoints behind the changed nets)
passed, and so did the bad cases of the last three.

The rules bench passed 28 of 28. ``make check-spares-lp`` reads 1,240
spare cells with their tie cells, 1.33% of 92,905 standard cells, in 62
groups, and every control cell within 20.3 um of a group. ``make
eco-changes`` reads 10 cells added and 1 resized. ``make scan-shift``
traced 16 chains over 16,008 scan flops with no fault on ``svu``'s final
netlist. ``make bench-meco-routed`` passed 12 of 12 on the routed netlist
of ``svu_lp_meco``, and its bad case failed as it must.

What was not run or stays open
------------------------------

* ``svu_lp_meco`` is not signed off: the tool row of its gate-level
  directed test stands (``signoff/pending``).
* The proofs of the placed netlists against the RTL end inconclusive, so
  synthesis has no own proof (``signoff/pending``).
* ``make signoff`` was not run as one command. Its steps ran in one clone
  that started from an empty build folder: ``make signoff-layouts``, the
  sign-off runs, the own checks and the hand-off views, with the stages of
  ``svu`` and ``svu_eco`` rebuilt after the two fixes above.
* The integration notes were not measured again on these layouts, except
  where they name a run of this record.
* ``held_spill_idle`` reached F + 1 in its first trial by freeing X's
  spare page in every seed, so the spill of another context's page under
  the same rule is not exercised.
