Release 1.2
===========

Release 1.2 is commit af705f6. It adds the 16-bank derivative ``svu_b16``
to the three levels of release 1.1, which are unchanged. We ran ``make
signoff SIGNOFF_FLAGS=--release`` on a clean clone of it, with the lock
folder beside it, an empty ``build/`` and nothing else. It ended with exit
code 0 after 12,397 s (3 h 27 min), from 15:49:54 to 19:16:31 UTC.

An earlier run of the same command at commit 8e87b5f passed every sign-off
run and check but ended with exit code 2 at the power table step. It is
described at the end of this record, under *The run of 8e87b5f*.

.. list-table::
   :header-rows: 1

   * - phase
     - time
     - threads
   * - layouts: ``svu`` then its ECO, beside ``svu_1g`` then its ECO stage,
       then ``svu_b16``
     - 8 min 52 s (to 15:58:46)
     - 8 for ``svu`` and ``svu_b16``, 6 for ``svu_1g``, 2 for the kit
   * - sign-off runs, two at a time: ``svu_b16`` ``-j 6`` (47 min) beside
       ``svu_1g`` ``-j 6`` (53 min), then ``svu`` (59 min) and ``svu_eco``
       (61 min) ``-j 4`` each
     - 1 h 55 min (to 17:53:19)
     - 12, then 8
   * - timing tables, power table, hand-off views of four levels
     - 30 min (to 18:23:27)
     - 2 a level
   * - 40 own checks
     - 53 min (to 19:16:31)
     - at most 4

The highest memory in use on the machine was 43,198 MB, at 16:23:55,
sampled every 20 s with ``free -m`` during the run, while the sign-off runs
of ``svu_b16`` and ``svu_1g`` ran side by side. The machine has 47 GB. The
sign-off runs took 18 minutes longer than in the run of 8e87b5f, on the
same thread counts; we did not look into why.

Sign-off
--------

::

   PASS  record       30 of 30 items passed, 0 s
   SIGNOFF PASS svu_b16: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       31 of 31 items passed, 0 s
   SIGNOFF PASS svu_1g: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  record       31 of 31 items passed, 0 s
   SIGNOFF PASS svu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       31 of 31 items passed, 0 s
   SIGNOFF PASS svu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

All four reports have ``"release": true`` and nothing in ``not_run``. The
record check compared every figure with ``runs/signoff.csv``: ``svu`` with
signoff_05, ``svu_eco`` with eco_02, ``svu_1g`` with grade_03 and
``svu_b16`` with b16_03. Every figure was equal, so the figures of those
records and of the README are this run's figures:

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

The derivative's goals passed with the locked outline in:
``die_area_um2`` 57,868 (57,867.9 to 57,868.2), width 340.2 um and height
170.1 um. The bench gave 3.364 operations a cycle, 4 on disjoint banks and a
pop latency of 5.

Layouts
-------

The final DEFs of ``svu``, ``svu_eco`` and ``svu_1g`` equal those of the
release 1.1 run (``runs/release_1_1.rst``), line for line without comment
lines (DR-24). The derivative's final DEF equals the one that b16_03 signed
off and the one of the run of 8e87b5f. GDS files were not compared, since
they carry their write time.

Hand-off and own checks
-----------------------

``make handoff`` wrote the views of all four levels, and ``make
handoff-check`` passed 15 of 15 items for each. ``make handoff-check-bad``
passed 15 of 15 cases on the views of ``svu`` and 15 of 15 on those of
``svu_b16``. Each case spoils one copy, and the check failed on exactly the
item that the case names.

Every own check in ``SIGNOFF_OWN_CHECKS`` passed; each bad case passed by
failing as its case list requires. Lines from the log::

   === check-floorplan-b16   PASSED: 0 of the floorplan and scan checks failed
   === scan-shift-b16        PASS scan shift (16 chains over 16313 flops)
   === reset-x-netlist-b16   RESET-X PASS: 5 cases
   === withdrawn-b16         netlist: 92737 instances, 0 of withdrawn cells
   === equiv-b16             the equivalence checker: EQUIVALENT (exit 0)
   === scan-shift-1g         PASS scan shift (16 chains over 15853 flops)

The checks of releases 1.0 and 1.1 passed with their bad cases, as in
``runs/release_1_1.rst``.

Power table
-----------

``make power-groups`` read the four power reports of the run and wrote
``build/signoff/power_groups.rst``, equal byte for byte to
``doc/power_groups.rst``, which was written at 0198d63 from the reports of
the run of 8e87b5f. Its bad case spoils the clock group of a copy of the
derivative's report::

   PASS svu: groups sum to 118.060 mW as the report gives
   PASS svu_eco: groups sum to 118.250 mW as the report gives
   PASS svu_1g: groups sum to 145.648 mW as the report gives
   PASS svu_b16: groups sum to 141.816 mW as the report gives
   FAIL svu_b16: clock sums to 4.200054 mW, the report gives 4.200128
   FAIL svu_b16: the groups sum to 141.816354 mW, the report gives 141.816427
   power-groups-bad: the spoilt report fails on the clock group and the total, as required

CI
--

``.ci/run`` on a clean clone of af705f6, with an empty ``HOME`` and
``CI_THREADS=8``, passed 10 of 10 steps in 935 s.

What this run does not show
---------------------------

* Hold at FF is +1.1 ps on ``svu_1g`` and +6.6 ps on ``svu_b16``. Both
  pass, with little margin.
* The derivative's drop was read on the routed layout of its placement
  (``runs/b16_02.rst``), and pipe 3's logic in it lies up to 90 um west of
  its ports.
* The run used the kit as installed on this machine and typical-only SRAM
  views, so power, IR drop and the SRAM paths are estimates.

The run of 8e87b5f
------------------

The first release run for 1.2 was at commit 8e87b5f, which holds the same
design, layouts and views. We ran ``make signoff SIGNOFF_FLAGS=--release``
on a clean clone of it, with the lock folder beside it, an empty ``build/``
and nothing else. It ended after 10,556 s (2 h 56 min) with exit code 2.

Every sign-off run, record check, hand-off check and own check passed. The
one failure was the power table step (``make power-groups``), which stopped
on a Python syntax error of its own script before it read any report: an
f-string nested double quotes, which Python 3.11 does not accept. Its bad
case, ``power-groups-bad``, then counted the crash as the failure it
expected and passed. That was a false pass, so the bad case gave no
evidence in this run.

Commit 059a3f2 mends the script. It also makes ``power-groups-bad`` want
exit code 1 with exactly the clock and total lines, and that bad case now
fails on the 8e87b5f script. Commit 0198d63 makes CI parse every Python
script. Neither commit changes anything that the sign-off runs, the
layouts or the hand-off views read. We then ran ``make power-groups
power-groups-bad`` at 0198d63 in the same clone, on that run's
reports. Both passed, and the power table of the integration notes
(``doc/power_groups.rst``) was written there.

Release 1.2 therefore needed one more ``make signoff SIGNOFF_FLAGS=--release``
that exits with 0, on a clean clone of a commit that holds the mended
script: the run of af705f6 above.

.. list-table:: The run of 8e87b5f
   :header-rows: 1

   * - phase
     - time
     - threads
   * - layouts: ``svu`` then its ECO, beside ``svu_1g`` then its ECO stage,
       then ``svu_b16``
     - 8 min 54 s (11:48:47 to 11:57:41)
     - 8 for ``svu`` and ``svu_b16``, 6 for ``svu_1g``, 2 for the kit
   * - sign-off runs, two at a time: ``svu_b16`` ``-j 6`` beside ``svu_1g``
       ``-j 6``, then ``svu`` and ``svu_eco`` ``-j 4`` each
     - 1 h 37 min (to 13:34:39)
     - 12, then 8
   * - timing tables, power table (failed), hand-off views of four levels
     - 23 min (to 13:57:21)
     - 2 a level
   * - 40 own checks
     - 47 min (to 14:44:43)
     - at most 4

The highest memory in use on the machine was 40,005 MB, sampled every 20 s
with ``free -m`` during the run, while the sign-off runs of ``svu_b16`` and
``svu_1g`` ran side by side. The machine has 47 GB.

Its sign-off runs, record checks, final DEFs, hand-off checks and other
own checks gave the same results as the run of af705f6 above.
