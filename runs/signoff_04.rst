Fourth whole sign-off run: the final bench on the same layout
=============================================================

We ran ``make signoff SIGNOFF_FLAGS=--record`` again on a clean clone of
commit fefc7cf, with the lock folder beside it, because the bench had grown
since signoff_03: the run ``+test=counterexamples``, the check that
``rsp_empty`` and ``rsp_error`` are 0 while ``rsp_valid`` is 0, and the
third-review cases in ``+test=directed``. The RTL, constraints and layout
scripts are those of signoff_03, and the rebuilt layout gave the same
figures to the last digit.

::

   PASS  mutants      2 of 2 items passed, 974 s
   PASS  ir           2 of 2 items passed, 1089 s
   SIGNOFF PASS svu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASSED: 0 of the floorplan and scan checks failed
   PASS scan shift (16 chains over 15852 flops)
   RESET-X PASS: 5 cases          (RTL, and again on the synthesized netlist)

==========================  ============  ============
figure                      signoff_03    signoff_04
==========================  ============  ============
setup slack, func, SS       +90.4 ps      +90.4 ps
hold slack, func, FF        +6.0 ps       +6.0 ps
static IR drop, VSS         2.18%         2.18%
bench runs                  11            12
mutants caught              27/30, 16/20  29/30, 18/20
lines / branches covered    99.4 / 99.2%  99.4 / 99.2%
==========================  ============  ============

The bench's new figures (victim counts of the waits with no page free, and
the counts that show each counterexample case was reached) are recorded in
``runs/signoff.csv``. The surviving mutants are 26, 90 and 95, with their
reasons in ``doc/test_plan.rst``. The bad inputs of the own checks failed as
they must.
