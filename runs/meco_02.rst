Metal-only ECO svu_lp_meco: first whole sign-off (meco_02)
===========================================================

``signoff run signoff/svu_lp_meco.toml -j 6 --record`` ran on the layout of
``runs/meco_01.rst`` in the main build folder, with ``svu_lp``'s final DEF
of lp_05 as the frozen start, in both modes at SS, TT and FF. It took
2,388 s and ended::

   SIGNOFF PASS svu_lp_meco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The record check had no row of the level, and ``--record`` wrote its 29
figures into ``runs/signoff.csv``. Nothing went into ``signoff/pending``.

Frozen base and equivalence
---------------------------

Every item of ``frozen`` passed: ports, pins, pin order, outline, clock
tree, base layers (every cell, fill and tap in its place) and each of V4,
M5, V5, M6, V6, M7, V7, M8, V8, M9, V9 and Pad with 0 changes. The figures
give 0 cells added, removed, resized or moved and 65 nets rerouted. ``equiv``
proved the final netlist against the resynthesized patched RTL and ``rtl``
against the RTL, both with ``scan_en`` held at 0. The bench passed its 12
runs (17 of 17 items), the combined latency run with the added test
included.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``svu_lp`` (lp_05)
     - ``svu_lp_meco`` (meco_02)
   * - setup, ``func`` at SS
     - +91.1 ps (``round_robin[4]`` into ``setup_state[1]``)
     - +83.6 ps (``fill_wait_ctx[0]`` of pipe 0 into
       ``choice_candidates[5]``)
   * - hold at SS / FF
     - +6.7 / +3.9 ps
     - +6.7 / +3.5 ps (FF: ``pipe0_req_entry[25]`` into ``skid_entry[25]``)
   * - hold at FF at the 169 endpoints behind the changed nets
     - worst +15.7 ps
     - worst +27.8 ps; no endpoint worse by more than 0.2 ps
   * - power at TT on the workload
     - 71.700 mW
     - 71.704 mW
   * - static IR drop, VDD / VSS
     - 0.59 / 0.79%
     - 0.59 / 0.79%
   * - clock pin slew at TT
     - 49.9 ps
     - 50.8 ps
   * - port register skew at SS, ``clk_core``
     - 23.7 ps
     - 23.7 ps
   * - placed cells, cell area
     - 88,847, 13,135 um2
     - 88,847, 13,135 um2
   * - wire length
     - 890,933 um
     - 892,568 um
   * - mutants caught, all / control
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20

Setup lost 7.5 ps: the worst path now runs from a pipe's waiting-fill flag
through the OR3 of the waiting fill, which the ECO taps, into the offer
register. The tap slack reading of meco_01 had found +91.1 ps behind that
net in ``svu_lp``, above the 50 ps under which a tap is isolated. The hold
figures behind the changed nets come from ``make meco-edit-hold``, which
reads both sign-off runs at FF. The added loads slow those nets, so hold
there did not fall. The worst hold of the level, at a pipe's input port,
lies outside the edited region and moved by 0.4 ps. The mutants that
survive are those of ``svu_lp`` (14, 28, 90 and 95 in this level's draw).

Own checks
----------

``make check-meco``, ``check-meco-bad``, ``meco-change-list``,
``meco-change-list-bad``, ``meco-edit-equiv``, ``equiv-meco``,
``equiv-meco-bad``, ``check-floorplan-meco``, ``scan-shift-meco``,
``scan-shift-meco-bad``, ``reset-x-netlist-meco``,
``reset-x-netlist-meco-bad``, ``withdrawn-meco``, ``withdrawn-meco-bad``,
``meco-tap-slack``, ``meco-edit-hold``, ``bench-meco-base``,
``bench-meco-netlist-base`` and ``bench-meco-netlist`` passed on this
layout. The scan shift traced the 16 chains of ``svu_lp`` with the 65
unused spare flops outside them.

Rebuild and hand-off
--------------------

In the clean clone of bd89eca that CI had placed, ``make final-lp`` and
``make synth-meco meco-final`` rebuilt both layouts. Their final DEFs equal
those signed off here and in lp_05, line for line without comments, and so
does the edit report. ``make handoff`` wrote the views of ``svu_lp`` and
``svu_lp_meco`` from these runs. ``make handoff-check`` passed 15 of 15 on
each, and ``make handoff-check-bad`` passed its 15 cases on each.
