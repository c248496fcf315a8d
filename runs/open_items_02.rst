Open items after relayout_04 (open_items_02)
============================================

No layout changed in this run. The landing CI of commit 34a1c10 failed,
and we took up three items that ``runs/relayout_04.rst`` left open: the
tool row of ``svu_lp_meco``, the first trial of ``held_spill_idle``, and
the figures of the integration notes that named earlier layouts. The
layouts and sign-off runs read here are those of relayout_04, in its clone
at commit 37b8801.

Landing CI of 34a1c10
---------------------

The CI run of 34a1c10 ended with exit status 1 after 1,275 s. The part of
its output that we have covers the end of the placement step, the
equivalence step (its three RTL proofs inconclusive as listed misses), the
start of the early step and the floorplan checks, with no failure line.
The step that failed is not in it, since the script printed the full
output of every step, about 1.6 MB.

We ran ``.ci/run`` at 34a1c10 in a clean clone, in an environment holding
only ``PATH``, with an empty ``HOME`` and the default ``CI_THREADS`` of 8.
Every step passed:

.. list-table:: CI steps at 34a1c10, clean clone
   :header-rows: 1

   * - step
     - result
     - time
   * - install, function, place
     - pass
     - 3 s, 282 s, 158 s
   * - equivalence
     - pass (three listed misses)
     - 572 s
   * - early
     - pass
     - 535 s
   * - floorplan, reset, kit
     - pass
     - 36 s, 44 s, 26 s
   * - internal, grade
     - pass
     - 792 s, 97 s

The failing run took about as long as this one up to the end of the
equivalence step (placement 149 s, equivalence 568 s), which left it about
260 s for the six steps that took 1,530 s here. So at least the early or
the internal step must have stopped early there. When
that run started, the disk of this machine had 4.9 GB free, since the
clones of relayout_03 and relayout_04 filled it, and a CI clone takes
about 12 GB. We could not confirm from the record that disk or anything
else was the cause.

``.ci/run`` now writes each step's output to a log of its own in
``build/ci_logs`` and prints, for each step, the free disk and memory
before it and the checks' result lines (``PASS`` and ``FAIL`` lines, the
counts, and every listed miss). For a failing step it also prints the lines
that name an error and the last 60 lines of its log. A stand-in ``make``
that failed one step after 100 lines of output gave the step's error line,
its tail, ``failed steps: kit`` and exit status 1, and the other steps
went on. On a clean clone of d4b7c15, with the same environment, the new
script passed all ten steps in 2,595 s of steps and printed 14 kB. Its
build folder held 12 GB at the end. Old clones and builds on this
machine were removed before the stop, leaving about 60 GB free.

Gate-level directed test of svu_lp_meco
---------------------------------------

``signoff run signoff/svu_lp_meco.toml --only gatesim -j 6`` (signoff
1.6d, its own output folder) on the layout of relayout_04 ended as before,
23 of 24 items in 473 s:

.. code-block:: text

   OPEN  gatesim      23 of 24 items passed, 473 s
           fail final/test=directed: fails from seed1, seed2, seed3, ones: BENCH FAIL, after:
           ERROR 37892.810 ns core_cycle=30314 test=directed: starved fill: case not reached
           (FREE_PAGES 1 before and 1 during the wait, ...

The row stays a tool row in ``signoff/pending``.

Third trial of held_spill_idle
------------------------------

In relayout_04 the first trial reached F + 1 in every seed by freeing X's
spare page, so a spill of another context under the held-spill rule was
never seen. The new third trial sets up X and A as the first does and
writes both thresholds two pages above F. X's spare gives only one page,
X keeps three pages and A is the one context with four or more, so the
rule obliges a spill of A's oldest page while X's page stays on chip. The
trial checks the one write burst at A's page 0 address with A's entries 0
to 7, FREE_PAGES at F + 2 within a bound of its own (200 cycles, one page
copy, the longest write burst, 32 cycles and 34 ``clk_reg`` periods,
655 to 661 cycles in these runs), the count still at F + 2 after 1,000
quiet cycles with SPILL_COUNT at 2, and A's page 0 read back once as the
contexts pop empty.

.. list-table:: held_spill_idle, third trial
   :header-rows: 1

   * - RTL
     - seeds
     - result
   * - current (held-spill mend), four sets
     - 1 to 5
     - pass, F + 2 read at the first read (144 cycles)
   * - 3f4af03 (before the mend), four sets
     - 1 to 3
     - fail: no burst of A, FREE_PAGES at F + 1 for 2,000 cycles

``make rules-tests`` passed 28 of 28 in the main work tree after the
change. The bound is loose, since every run read F + 2 at its first read,
and the order of the spare reclaim and the spill of A is not seen
(``doc/test_plan.rst``).

Integration notes
-----------------

Every figure of ``doc/integration.rst`` that named relayout_01, 02 or 03
was measured again on the relayout_04 layout of its level, with the
project's scripts (``scripts/timing_compare.py``, ``power_groups.py``,
``macro_hold.py``, ``lp_power.py``, ``eco_changes.py``, ``eco_check.py``,
``check_spares.py``, ``ir_share.py``, ``flow/feed_points.py``,
``scripts/port_paths.tcl``, ``flow/macro_clock_arrivals.tcl`` and the
scan shift simulation) and the sign-off reports of relayout_04. No
sign-off run, layout or proof ran for this. Eight statements changed
because the new figures no longer bear them out:

* The routed DEFs of ``svu`` and ``svu_eco`` both keep the routing
  blockages over the notch.
* The worst hold paths of ``svu``, ``svu_eco``, ``svu_1g`` and
  ``svu_b16`` are scan paths between two flops (+3.0 to +3.5 ps at FF).
  The worst from a port is +7.1 to +9.8 ps, and the worst at a macro input
  of ``svu`` +9.8 ps.
* ``svu_lp``'s macro clocks against ``svu`` at SS: the depth table's pins
  are within 12 ps, the fill staging macro's ``clk_core`` pin is 121 ps
  early and banks 6, 9 and 10 are 115 to 141 ps late.
* The worst input port path starts at ``pipe0_rsp_credit`` on ``svu`` and
  at ``pipe0_req_ctx[4]`` on ``svu_eco``.
* The picture of ``svu_lp_meco`` shows 26 spare cells in use.

The project has no script for the distance of wires to the notch. A
one-off reading of the final DEF's wire and via extents gave 0.13 um to
the notch's west edge and 0.04 um to its south edge, against about 0.06 um
read on relayout_01, so part of the difference may come from the method.
The sign-off runs of ``svu_1g`` and ``svu_lp`` in relayout_04 held their
pins against the final DEF of ``svu`` before its last rebuild. The
``PINS`` sections of the final DEFs of ``svu_eco``, ``svu_1g``,
``svu_lp`` and ``svu_lp_meco`` equal that of the signed-off ``svu``
(compared here), though no sign-off check covers that.

Not run
-------

* ``make signoff`` as one command. Its layouts, six sign-off runs and
  serial own checks take longer than the time left for this run.
* The hand-off checks were not run for the integration notes. They ran on
  the views of the four levels that ``runs/relayout_05.rst`` laid out
  again, whose figures the notes were then brought to.
