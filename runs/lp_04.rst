Low-power revision svu_lp: first whole sign-off (lp_04)
=======================================================

``signoff run signoff/svu_lp.toml -j 8 --record`` ran on the layout of
``runs/lp_02.rst``, rebuilt in the main build folder from commit 1e1e3a0
(its final DEF equals that of lp_02 line for line), in both modes at SS, TT
and FF. It took 2,335 s and ended::

   SIGNOFF PASS svu_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Nothing went into ``signoff/pending``. The record check had no row of the
level, and ``--record`` wrote its 29 figures into ``runs/signoff.csv``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``svu_lp`` (lp_04)
     - ``svu`` (release 1.2 run)
     - limit or goal
   * - power at TT on the workload
     - 71.60 mW
     - 118.06 mW
     - at most 85.0 mW
   * - operations a cycle, pop latency
     - 3.103, 5 cycles
     - 3.10, 5 cycles
     - at least 3.103, at most 7
   * - setup, ``func`` at SS
     - +108.7 ps (``round_robin[5]`` into ``setup_state[1]`` of the spill
       engine)
     - +98.2 ps
     - at least 0
   * - hold at SS / FF
     - +12.2 / +5.3 ps (FF: ``pipe0_req_entry[46]`` into the gated
       ``skid_entry[46]``)
     - +20.7 / +4.3 ps
     - at least 0
   * - worst hold at a macro input, FF
     - +14.8 ps (spill staging ``wdata_in[51]``)
     - +4.3 ps (spill staging ``wdata_in[0]``)
     - at least 0
   * - clock pin slew at TT
     - 51.5 ps
     - 50.8 ps
     - at most 60 ps
   * - port register skew at SS
     - 22.2 ps (``clk_core``), 8.6 ps (``clk_axi``)
     - 18.9 ps
     - 62.5 ps, 50 ps
   * - static IR drop, VDD / VSS
     - 0.48 / 0.79%
     - 1.31 / 2.17%
     - 2.17% per rail
   * - placed cells, cell area
     - 86,788, 12,889 um2
     - 83,819
     - 
   * - outline, pins, pin order
     - unchanged against ``svu`` (``frozen``), macros in ``svu``'s places
       (``make check-macros-lp``)
     - 
     - unchanged
   * - mutants caught, all / control
     - 28 of 30 / 18 of 20
     - 
     - 85% / 70%

The drop fell with the power: the worst VSS point is still the spill
staging macro, now at 5.51 mV.

Surviving mutants
-----------------

The sign-off command's bench let four mutants through, with one more
proved equivalent:

* 28 and 95 are the faults that ``svu``'s draw numbers 26 and 95, and 90 is
  the reset synchronizer fault of ``svu``. The internal-state checks catch
  all three on the revision's RTL (``make internal-checks-lp``).
* 14 inverts the test enable of the fill staging macro's read clock gate,
  so that the gate stays open outside scan shift. The function is the same,
  and only the power would show it. ``tb/svu_tb_internal_lp.sv`` asserts
  that a macro clock edge comes only with its enable, and the case
  ``lp_mutant_14`` of ``make internal-checks-lp`` is caught by it.

Rebuild from a clean clone
--------------------------

``make signoff-layouts`` on a clean clone of 33cac06 with an empty build
folder built all five levels in 11.5 min. The final DEFs of ``svu``,
``svu_eco``, ``svu_1g`` and ``svu_b16`` equal those of the release 1.2 run
line for line, comments aside, so the changed clock step
(``flow/macro_clocks.tcl``, ``flow/cts_hook.tcl``) leaves the released
layouts as they were. The final DEF of ``svu_lp`` equals the one signed off
here.

Not run here
------------

The hand-off views, the power table of five levels and the own checks in
``make signoff`` were run separately on this layout; the clean
five-level ``make signoff --release`` is release 1.3's.
