Hold margin of 10 ps after routing (relayout_05)
================================================

In relayout_04 the repairs after routing and the kit-update ECO buffered
each endpoint under 5 ps of hold at the fast corner, over the constraints'
8 ps of uncertainty. Sign-off then read +3.0 to +3.5 ps at FF on ``svu``,
``svu_eco``, ``svu_1g`` and ``svu_b16``, every worst path a scan input
inside the block, since the flow's extraction reads hold about 2 ps better
than sign-off's. A parent that times the block flat can read such inner
paths a few picoseconds worse than the block alone, and it cannot mend
them. We therefore raised the margin to 10 ps on those four levels
(1800eba): ``FLOW_ROUTE_HOLD_MARGIN`` for ``svu``, ``B16_ROUTE_HOLD_MARGIN``
for ``svu_b16``, ``ECO_HOLD_MARGIN`` for the kit-update ECO, and a new
``G1_ECO_HOLD_MARGIN`` for the grade's routed ECO, whose script had the
5 ps written in (b9948e4). ``svu_lp`` and ``svu_lp_meco`` keep their
layouts of relayout_04 (+5.5 and +5.6 ps at FF), since a new ``svu_lp``
would need a new metal-only edit.

Layouts
-------

Only the stages after routing ran again, in the clone of relayout_04
brought to d4b7c15 and then 1800eba: ``svu``'s repair after routing and
the kit-update ECO on its result, ``svu_1g``'s routed ECO and
``svu_b16``'s repair after routing. Routing and every earlier stage were
kept.

* ``svu``'s repair buffered 421 endpoints in place of 152 (193 data
  inputs, 144 scan inputs and 84 macro inputs, 47 of them under 0 ps on
  the routed wires). Its final extraction read hold +10.0 ps at the fast
  corner and setup +53.4 ps, as before, and the router left no violation.
* The kit-update ECO on it buffered 28 endpoints in place of 10, for a
  cell area of 12,968.6 um2 against its goal of 13,000 um2.
* ``svu_1g``'s routed ECO buffered 136 endpoints in place of 16, 126 of
  them scan inputs. Its final extraction read +7.6 ps at the fast corner,
  since its 13 resized tree buffers are routed after hold is read.
* ``svu_b16``'s first repair with the new margin buffered 42 endpoints and
  its final extraction read only +4.7 ps at the fast corner. As on ``svu``
  in relayout_04, its 27 resized tree buffers had been routed anew after
  hold was read. With ``B16_ROUTE_HOLD_REROUTE`` at 1 (1800eba) it routes
  and extracts them first, then buffered 62 endpoints (55 scan inputs) and
  read +10.0 ps.

.. list-table:: Flow's final extraction at the fast corner, hold
   :header-rows: 1

   * - level
     - relayout_04
     - relayout_05
     - buffers added
   * - ``svu``
     - +5.0 ps
     - +10.0 ps
     - 421 (152)
   * - ``svu_eco``
     - +4.9 ps
     - +10.0 ps
     - 28 (10)
   * - ``svu_1g``
     - +3.9 ps
     - +7.6 ps
     - 136 (16)
   * - ``svu_b16``
     - +3.1 ps
     - +10.0 ps
     - 62 (0)

The pictures of ``svu``, ``svu_1g`` and ``svu_b16`` in ``doc/`` were drawn
anew from the final DEFs by ``flow/layout_image.py``.

Sign-off
--------

Each of the four levels was signed off with ``signoff run
signoff/LEVEL.toml --record`` (signoff 1.6d), two runs at a time, on the
layouts above. The relayout_04 runs were kept apart. The runs read::

   SIGNOFF PASS svu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS svu_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS svu_1g: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS svu_b16: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Sign-off, relayout_04 and relayout_05
   :header-rows: 1

   * - figure
     - ``svu``
     - ``svu_eco``
     - ``svu_1g``
     - ``svu_b16``
   * - hold at FF
     - +3.1 / +8.6 ps
     - +3.0 / +8.7 ps
     - +3.3 / +7.3 ps
     - +3.5 / +8.4 ps
   * - hold at TT
     - +7.1 / +15.0 ps
     - +9.2 / +15.1 ps
     - +9.1 / +14.8 ps
     - +11.3 / +14.4 ps
   * - hold at SS
     - +16.7 / +21.3 ps
     - +17.4 / +21.0 ps
     - +12.2 / +18.8 ps
     - +15.0 / +20.6 ps
   * - endpoints under 8 ps / 10 ps at FF
     - 40 / 119, then 0 / 32
     - 37 / 102, then 0 / 25
     - 63 / 167, then 4 / 67
     - 12 / 80, then 0 / 25
   * - setup at SS
     - +62.9 / +62.9 ps
     - +50.0 / +49.9 ps
     - +30.8 / +30.8 ps
     - +99.0 / +99.0 ps
   * - power at TT
     - 118.18 / 118.19 mW
     - 118.37 / 118.38 mW
     - 145.89 / 145.89 mW
     - 141.90 / 141.90 mW
   * - cell area
     - 12,947 / 12,967 um2
     - 12,948 / 12,969 um2
     - 13,284 / 13,293 um2
     - 13,801 / 13,805 um2
   * - placed cells
     - 86,212 / 86,481
     - 86,222 / 86,509
     - 90,284 / 90,404
     - 93,906 / 93,968

Static drop, clock pin slew and port register skew are those of
relayout_04 to within 0.1 ps and 0.01%, and ``svu_1g``'s port skew reads
21.4 ps against 21.3 ps. The worst hold paths at FF are still scan inputs:
``spilled[119]`` into ``spilled[101]`` on ``svu``, ``choice_candidates[7]``
into ``spilled[15]`` on ``svu_eco``, a bank 0 data register into a stack
register of pipe 2 on ``svu_1g`` and two stack registers of pipe 3 on
``svu_b16``. The cell area of ``svu_eco`` stays under its goal of 13,000
um2. The endpoint counts come from the fast-corner timing tables of the
sign-off runs (``timing/func/FF/sta.tsv``).

Own checks
----------

The targets of ``SIGNOFF_OWN_CHECKS`` that read the final layouts of
these four levels ran again in the clone, one at a time, beside the
sign-off runs. ``scan-shift``, ``scan-shift-1g`` and ``scan-shift-b16``
traced and shifted 16 chains on each routed netlist with no fault, and
``reset-x-netlist`` with its level targets passed. ``eco-check``,
``withdrawn-1g`` and ``withdrawn-b16`` found no withdrawn cell, the
kit-update ECO's netlist proved EQUIVALENT to that of ``svu``
(``eco-equiv``), ``eco-changes`` read 28 cells added and 1 resized, and
``ir-share-1g`` read VDD 1.065% against a share of 1.31%. Every bad case
among them failed as it must. ``make handoff`` wrote the views of the four
levels after their sign-off runs, with manifests that name 0258e4d and the
new pictures as local changes, and ``worst-paths``, ``timing-compare``,
``power-groups``, ``macro-clock-arrivals``, ``lp-power`` and
``macro-hold`` ran on the new sign-off runs. ``make handoff-check`` passed 15 of 15
items on each of the four levels, and ``make handoff-check-bad`` passed 15
of 15 cases on ``svu`` and ``svu_b16``. The checks of the unchanged views
of ``svu_lp`` and ``svu_lp_meco`` were stopped unfinished, since their
views are those of relayout_04, where both passed.

The targets that read only the RTL, the placed netlists or the layouts of
``svu_lp`` and ``svu_lp_meco`` were not run again, since none of their
inputs changed: the proofs of placed netlists, the proofs against the RTL,
the internal checks, the rules bench, the grade's bench, the floorplan and
spare-cell checks and every metal-only ECO check. ``doc/integration.rst``
was measured again on these layouts (its figures of the four levels name
relayout_05).

What was not run or stays open
------------------------------

* ``make signoff`` was not run as one command. Only the stages after
  routing of four levels ran again, in the clone of relayout_04.
* ``svu_lp`` and ``svu_lp_meco`` keep the 5 ps margin (+5.5 and +5.6 ps at
  FF).
* ``svu_1g``'s routed ECO reads hold before its resized tree buffers are
  routed, so it ends at +7.3 ps, the lowest of the four.
