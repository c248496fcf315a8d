Release 1.3
===========

Release 1.3 is commit c3beedc. It adds the low-power revision ``svu_lp`` to
the four levels of release 1.2, which are unchanged. We ran ``make signoff
SIGNOFF_FLAGS=--release`` on a clean clone of it, with the lock folder
beside it, an empty ``build/`` and nothing else. It ended with exit code
0 after 16,589 s (4 h 36 min), from 01:07:02 to 05:43:31 UTC.

.. list-table::
   :header-rows: 1

   * - phase
     - time
     - threads
   * - layouts: ``svu`` then its ECO, beside ``svu_1g`` then its ECO stage,
       then ``svu_b16`` beside ``svu_lp``
     - 10 min 53 s (to 01:17:55)
     - 8 for ``svu``, 6 for ``svu_1g``, 2 for the kit, then 8 for
       ``svu_b16`` and 6 for ``svu_lp``
   * - sign-off runs, two at a time: ``svu_b16`` ``-j 6`` (46 min) beside
       ``svu_1g`` ``-j 6`` (48 min), then ``svu_lp`` ``-j 6`` (39 min) and
       ``svu`` ``-j 4`` (51 min), then ``svu_eco`` ``-j 4`` (55 min)
     - 2 h 20 min (to 03:37:41)
     - 12, then 10, then 8, then 4
   * - timing tables, power table, hand-off views of five levels, macro
       clock arrivals, power and macro-input hold of ``svu_lp``
     - 45 min (to 04:22:57)
     - 2 a level, 1 for the arrivals
   * - 53 own checks
     - 1 h 21 min (to 05:43:31)
     - at most 4

The highest memory in use on the machine was 44,492 MB, at 01:23:43,
sampled every 20 s with ``free -m`` during the run, while the sign-off runs
of ``svu_b16`` and ``svu_1g`` ran side by side. The machine has 47 GB
(48,330 MB as ``free -m`` gives it). That is 1.3 GB more than the peak of
release 1.2 in the same phase; the fifth level ran only after the first
two had ended.

Sign-off
--------

::

   PASS  record       30 of 30 items passed, 0 s
   SIGNOFF PASS svu_b16: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       31 of 31 items passed, 0 s
   SIGNOFF PASS svu_1g: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  record       31 of 31 items passed, 0 s
   SIGNOFF PASS svu_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  record       31 of 31 items passed, 0 s
   SIGNOFF PASS svu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       31 of 31 items passed, 0 s
   SIGNOFF PASS svu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

All five reports have ``"release": true`` and nothing in ``not_run``. The
record check compared every figure with ``runs/signoff.csv``: ``svu`` with
signoff_05, ``svu_eco`` with eco_02, ``svu_1g`` with grade_03, ``svu_b16``
with b16_03 and ``svu_lp`` with lp_04. We read each item of the five
record checks in ``report.json``: every measured figure was written the
same as its recorded one (29 figures a level, 28 for ``svu_b16``), so the
figures of those records and of the README are this run's figures:

.. list-table::
   :header-rows: 1

   * - level
     - setup at SS
     - hold at FF
     - power, TT
     - cells (synthesis), cell area
   * - ``svu``
     - +98.2 ps
     - +4.3 ps
     - 118.06 mW
     - 62,169, 12,730 um2
   * - ``svu_eco``
     - +90.0 ps
     - +7.9 ps
     - 118.25 mW
     - 83,819 (the frozen netlist), 12,740 um2
   * - ``svu_1g``
     - +33.6 ps
     - +1.1 ps
     - 145.65 mW
     - 64,043, 12,832 um2
   * - ``svu_b16``
     - +124.4 ps
     - +6.6 ps
     - 141.82 mW
     - 67,343, 13,670 um2
   * - ``svu_lp``
     - +108.7 ps
     - +5.3 ps
     - 71.60 mW
     - 62,835, 12,889 um2

The revision's goal of at most 85.0 mW on ``power_mw`` passed at 71.597 mW.
Its bench gave 3.103 operations a cycle, 4 on disjoint banks and a pop
latency of 5.

Layouts
-------

The final DEFs of ``svu``, ``svu_eco``, ``svu_1g`` (its routed layout and
the ECO stage's) and ``svu_b16`` equal those of the release 1.2 run
(``runs/release_1_2.rst``), line for line without comment lines. The
revision's final DEF equals the one that lp_04 signed off. GDS files were
not compared, since they carry their write time.

Hand-off, tables and own checks
-------------------------------

``make handoff`` wrote the views of all five levels, each manifest naming
commit c3beedc and the level's SIGNOFF PASS. ``make handoff-check`` passed
15 of 15 items for each level. ``make handoff-check-bad`` passed 15 of 15 cases on the views of each of
``svu``, ``svu_b16`` and ``svu_lp``. Each case spoils one copy, and the
check failed on exactly the item that the case names. The three took 45
minutes of the own checks.

``make macro-clock-arrivals lp-power macro-hold`` wrote the revision's
macro clock arrivals, power comparison and macro-input hold table. Each is
byte for byte equal to the one written from lp_04's run: 22 macro clock
pins, and the worst hold of 1,358 macro inputs at FF +14.8 ps.

Every own check in ``SIGNOFF_OWN_CHECKS`` passed; each bad case passed by
failing as its case list requires. Lines from the log::

   === check-floorplan-lp    PASSED: 0 of the floorplan and scan checks failed
   === check-macros-lp       PASS 17 macros in the places and orientations of the start
   === check-macros-lp-bad   FAILED 3 of 17 macros (as tests/cases/lp_macros_bad.fails lists)
   === scan-shift-lp         PASS scan shift (16 chains over 15853 flops)
   === scan-shift-lp-bad     FAIL scan shift (2 of 32 checks failed)
   === reset-x-netlist-lp    RESET-X PASS: 5 cases
   === withdrawn-lp          netlist: 86805 instances, 0 of withdrawn cells
   === equiv-lp              the equivalence checker: EQUIVALENT (exit 0)
   === equiv-lp-bad          the equivalence checker: NOT-EQUIVALENT (exit 1)
   === internal-checks-lp    internal checks: 4 runs passed on the RTL, 4 faults caught, 0 failed
   === equiv-b16             the equivalence checker: EQUIVALENT (exit 0)
   === scan-shift-b16        PASS scan shift (16 chains over 16313 flops)
   === scan-shift-1g         PASS scan shift (16 chains over 15853 flops)

The checks of releases 1.0 to 1.2 passed with their bad cases, as in
``runs/release_1_2.rst``. ``make power-groups-bad`` failed the spoilt copy
on the clock group and the total of ``svu_b16``, as required.

Power table
-----------

``make power-groups`` read the five power reports of the run and wrote
``build/signoff/power_groups.rst``::

   PASS svu: groups sum to 118.060 mW as the report gives
   PASS svu_eco: groups sum to 118.250 mW as the report gives
   PASS svu_1g: groups sum to 145.648 mW as the report gives
   PASS svu_b16: groups sum to 141.816 mW as the report gives
   PASS svu_lp: groups sum to 71.597 mW as the report gives

It differs from ``doc/power_groups.rst`` of c3beedc, written from lp_04 and
the release 1.2 run, in one line only: the revision's table now names the
release run as its source. The run's file replaces it.

What this run does not show
---------------------------

* Hold at FF is +1.1 ps on ``svu_1g``, +4.3 ps on ``svu``, +5.3 ps on
  ``svu_lp`` and +6.6 ps on ``svu_b16``. All pass, with little margin.
* The revision's saving rests on the kit's SRAM views, which charge a
  deselected cycle as much as an access (``doc/integration.rst``,
  *Low-power revision svu_lp*).
* The run used the kit as installed on this machine and typical-only SRAM
  views, so power, IR drop and the SRAM paths are estimates.
