Second whole sign-off run
=========================

We ran ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit
e57b9a9: the layout was rebuilt from synthesis to GDS (about 10 minutes with
8 threads) and the sign-off command ran whole (about 33 minutes). This is
the layout of route_11 (``runs/route_09.rst``): a buffer on each macro clock
pin, extra hold uncertainty at the macro clock pins, and the grid fed only at
the plan's landings. There was no lock folder beside the clone, so ``lock``
was not applicable there.

::

   OPEN  ir           1 of 2 items passed, 904 s
         fail drop/VSS: 3.3109 % (at most 3), 23.2 mV at u_axi.u_spill_stage.u_macro (19.462, 141.36)
   SIGNOFF OPEN svu (not signed off): 26 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

==========================  ============  ============
figure                      signoff_01    signoff_02
==========================  ============  ============
setup slack                 +109.6 ps     +95.6 ps
hold slack                  +4.9 ps       +3.5 ps
clock pin slew at TT        188.9 ps      52.1 ps
port skew, clk_core         74.7 ps       40.2 ps
placed cells                82,382        83,444
utilization                 47.0%         47.2%
power (TT, workload)        117.65 mW     117.74 mW
static IR drop              1.34% (1)     3.31% (2)
==========================  ============  ============

(1) fed over every block pin; (2) fed at the plan's landings, VSS at the
spill staging macro in the north-west corner. The floorplan and scan checks
passed on the placed layout of the same run. The figures are recorded in
``runs/signoff.csv``. Hold is thin and rests on typical-only SRAM views.

The VSS drop is the only miss. The next step is more M8 and M9 metal near
the staging column, or a landing nearer the north-west corner agreed with
the parent.
