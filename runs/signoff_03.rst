Third whole sign-off run: SIGNOFF PASS on the frozen RTL
========================================================

We ran ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit
1cc4b35, with the lock folder beside it. The layout was rebuilt from
synthesis to GDS with 8 threads (about 6 minutes), the sign-off command ran
whole in both modes at SS, TT and FF (about 36 minutes, ``clocks`` last),
and the project's own checks ran after it. This is the frozen RTL with the
outline of 313.2 by 156.6 um, the denser M8 and M9 mesh of grid_01 and the
padding of route_13.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        45 of 45 items passed, 476 s
   PASS  gatesim      22 of 22 items passed, 805 s
   PASS  drc          3 of 3 items passed, 1028 s
   PASS  ir           2 of 2 items passed, 1137 s
   PASS  clocks       22 of 22 items passed, 2121 s
   SIGNOFF PASS svu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

         drop/VDD 1.3091 % (at most 3), 9.16 mV at u_axi.u_spill_stage.u_macro (19.462, 141.36)
         drop/VSS 2.1784 % (at most 3), 15.2 mV at u_axi.u_spill_stage.u_macro (19.462, 141.36)
         slew/func/TT 47.749 ps (at most 60); 0 of 15919 pins over
         port_skew/func/SS/clk_core 0.014036 ns (at most 0.0625); 0 of 1055 port registers over

The own checks that ``make signoff`` runs after the command all passed.

::

   PASSED: 0 of the floorplan and scan checks failed
   PASS scan shift (16 chains over 15852 flops)
   RESET-X PASS: 5 cases          (RTL, and again on the synthesized netlist)

The three bad cases failed as they must (16 floorplan and scan items, the
skipped flop of chain 5 in both the trace and the shift, and the missing
reset of stage A's valid seen on every pipe's ``req_ready`` and
``rsp_valid``).

==========================  ============  ============
figure                      signoff_02    signoff_03
==========================  ============  ============
setup slack, func, SS       +95.6 ps      +90.4 ps
hold slack, func, FF        +3.5 ps       +6.0 ps
hold slack, func, SS        +19.6 ps      +13.8 ps
setup slack, shift, SS      +505.8 ps     +486.1 ps
clock pin slew at TT        52.1 ps       47.7 ps
port skew, clk_core, SS     40.2 ps       14.0 ps
static IR drop              VSS 3.31%     VSS 2.18%, VDD 1.31%
placed cells                83,444        83,108
cell area                   12,703 um2    12,638 um2
synthesized cells           62,877        62,914
power (TT, workload)        117.74 mW     117.85 mW
lines / branches covered    99.4 / 99.2%  99.4 / 99.2%
mutants caught              27/30, 17/20  27/30, 16/20
==========================  ============  ============

The figures are recorded in ``runs/signoff.csv``. The cells and macros take
22,376 um2, 51.7% of the L-shaped core (43,283 um2), within the 52% at which
the outline was fixed. The SLVT share of the placed layout is 4.1%
(3,208 of 77,627 cells, ``make check-floorplan``).

Notes and what this run does not show:

* The SRAM paths, power and drop rest on typical-only SRAM views and are
  estimates, as the command notes.
* The DRC deck ran on 103 of the die's 512 windows, the command's default
  sample. The 110,062 markers in rules that stock blocks also break were not
  judged.
* The bench here had 11 runs. The directed counterexample run
  (``+test=counterexamples``) was added after this clone.
* A new control mutant survived (111, the reset value of ``rsp_error``), so
  16 of 20 control mutants were caught, above the 70% bar. The bench has
  since checked that ``rsp_error`` is 0 while ``rsp_valid`` is 0
  (signoff_04).
* The first attempt of this run, on commit a4a3a6a, stopped in detailed
  routing (``runs/route_12.rst``).
