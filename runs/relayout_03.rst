Own spills under the shrinking rule, and new layouts of every level (relayout_03)
=================================================================================

An own spill, the spill of a context with seven or more pages on chip, was
not checked again once chosen. With the write address channel held, a pipe
pushed a context to seven pages and popped it to three before the burst
went out. The page was written, the context was left with two pages on chip
at a free count above SPILL_LOW, and the page was read straight back, so it
crossed the port twice with the pipes idle. The spill engine set
``four_needed`` only for victims of choice 4, so ``victim_shrunk`` never
applied to an own spill. Commit f23a320 sets it for own spills as well. We
read the other choices for a rule that is tested only when the choice is
taken. A fill goes on once chosen, and a three-page victim is taken only
while a pipe waits and may be filled back once, as the interface and the
plan say, so neither changed.

Rules bench
-----------

The new rules test ``own_shrink`` runs two trials on each RTL set. In the
first the fabric holds AWREADY while the context is popped to three pages,
and in the second AWREADY is free and the pops follow the pushes at once,
so that they come before the burst is issued. ``make rules-tests`` on the
RTL before the mend (2d82eba) failed ``own_shrink`` on all four sets, and
passed the other 20 runs::

   FAIL  svu_lp_meco  own_shrink         0.6 s  exit 0, ERROR 4991.560 ns core_cycle=3993 test=own_shrink: ctx 72 page 0 crossed the port 2 times after the last pipe response, expected at most once
   rule tests: 20 passed, 0 listed misses failed, 4 failed

On the mended RTL all 24 runs pass (seeds 1 to 10 were also run, 240
runs). At seed 1 the first trial reads one crossing of page 0, SPILL_COUNT
1 and FILL_COUNT 0. The second trial reaches the branch before the burst:
no write burst goes out, and FREE_PAGES reads F - 4 with three pages on
chip and F - 1 after X is popped empty. On the old RTL the same draw wrote
the page 61.6 ns after the first pop and read it back.

``fill_wait_slots`` is now held to the restated bound of the interface,
which adds the wait for the first of the eight background fills to land.
It passes on all four sets, with a third trial at reads of 2,000 to 2,400
cycles. With the slot-wait term left out, a copy of the bench failed all
three trials at seeds 1 and 2 (1,038 cycles against 789.6 in the first),
so the term is what lets the case through.

.. list-table::
   :header-rows: 1

   * - trial of ``fill_wait_slots`` (seed 1)
     - read latency
     - pop answered
     - bound
     - of which slot wait
   * - 32/64
     - 710 cycles
     - 1,297.5 ns
     - 1,657.3 ns
     - 500.3 ns
   * - 0/0
     - 736 cycles
     - 1,350.0 ns
     - 1,709.6 ns
     - 526.6 ns
   * - 32/64, long reads
     - 2,310 cycles
     - 4,497.5 ns
     - 4,856.8 ns
     - 2,099.8 ns

Choice of run by level
----------------------

.. list-table::
   :header-rows: 1

   * - level
     - run
     - reason
   * - ``svu``
     - new run from the RTL, with a repair after routing
     - the mend changes the D logic of the eight ``four_needed`` flops.
       ``svu`` holds no spare cells, so a functional ECO would add and
       place cells in a routed database that ``make signoff`` rebuilds
       from the RTL in about ten minutes anyway
   * - ``svu_eco``
     - the kit-update ECO (``eco/eco.tcl``) on the new ``svu``
     - the level is by definition the ECO of ``svu``'s database on the
       updated kit, and its script finds every object by query
   * - ``svu_1g``
     - new run with its ECO stage
     - its own flow from the RTL, as for ``svu``
   * - ``svu_b16``
     - new run
     - its own flow from the patched RTL at 16 banks
   * - ``svu_lp``
     - new run with its spare cells and repair after routing
     - the revision has not been released on the mended RTL, so its spare
       cells are kept for fixes after a release, and its own flow gives
       the new base from the patched RTL
   * - ``svu_lp_meco``
     - metal-only ECO on the new ``svu_lp``
     - the level is a fix in metal only on ``svu_lp``'s base. The new base
       already holds the own-spill mend, so the edit is the same fill
       request term as before

Layouts
-------

``make signoff-layouts`` on a clean clone of f23a320 built ``svu`` with its
ECO, ``svu_1g`` with its ECO stage, ``svu_b16`` and ``svu_lp`` in about 12
minutes. Four faults then needed changes to the flow, each found on this
run's layouts and reports:

* The metal-only route stopped: the tapped waiting-fill net of the new base
  (``_060584_``, 11.5 um from its AND to the ``fill_page_first`` flop) has
  an M6 hop, above the second pass's top of M5. With that top raised to M6
  the router rerouted the net's upper wires, and the request term, which
  went on the AND input with the fewest loads, cut a net with an M5 trunk
  (``_055760_``). The change list read V4, M5, V5 and M6 as changed, which
  the frozen layers of ``svu_lp_meco`` refuse. The edit now puts the term
  on the AND input with the fewest loads among those wired on M1 to M4
  only (``_024377_``, on pin C of ``_107710_``), and a tapped net with
  wires above M4 keeps every wire, its new pin joined by a branch from the
  nearest old pin, routed on M2 to M4 with every other wire held
  (``eco/meco_route.tcl``, ``eco/splice_nets.py``). The change list then
  read M1 to M4 and V1 to V3 only.
* The spare-cell check failed its distance item: the register port's
  address flops at the north-edge pins lay 30.4 um from the nearest group
  (``u_regs.port_addr[3]`` to ``spare_g032``, bound 30 um), since the row
  grid's point there lies within 27 um of a control-grid group and is left
  out. ``flow/spare_cells.tcl`` now gives a group to every control cell
  farther than half the row grid's diagonal (21.2 um) from every group.
  The new layout of ``svu_lp`` holds 62 groups (34 on the control grid, 23
  on the row grid, 5 beside outlying control cells), 1,240 cells, 1.41% of
  87,904 standard cells, and the largest distance is 20.0 um.
* ``svu``'s whole sign-off failed hold at FF by 3.1 ps on one staging
  macro input, with every other item passing::

     fail hold/func/FF: -0.003091 ns (at least 0), u_ctrl.u_spill.spill_stage_wdata[24]$_DFF_P_/QN to u_axi.u_spill_stage.u_macro/wdata_in[24]; 1 of 33624 endpoints miss, by 0.003091 ns in all

  ``svu`` now runs the revision's repair after routing
  (``flow/route_eco.tcl``, 5 ps hold margin, 85 ps clock leaf bound) on
  its routed database, and the kit-update ECO, its proof and the scan
  check read its result, ``final.*``. The repair read that input at -10.5
  ps with its own extraction, buffered it and upsized 6 tree buffers; it
  then read setup +89.2 ps and hold +6.1 ps at FF. ``svu_eco`` was laid
  out again on that database.

The other stages did as before. The grade's ECO stage buffered three
endpoints within 5 ps at FF (bank 5 and two spill staging inputs). The
derivative's repair after routing upsized 24 tree buffers, split no leaf
and buffered one scan input. The revision's resized one leaf buffer and
one hold buffer and buffered one staging input. The kit-update ECO found no
withdrawn cell to swap and made 187 cells new, resized or moved. The
pictures in ``doc/`` (``layout.png``, ``layout_1g.png``,
``layout_b16.png``, ``layout_lp.png`` with the spare cells in white, and
``layout_meco.png``) were drawn anew from these final DEFs by
``flow/layout_image.py``.

Sign-off
--------

Each level was signed off with ``signoff run signoff/LEVEL.toml --record``
(signoff 1.6d, ``-j 4`` or ``-j 5``), two runs at a time, which renewed
its figures in ``runs/signoff.csv``. The stages were rebuilt in the clone
as the fixes above landed, and each level was signed off at the clone's
commit of that time: ``svu_1g`` at 288723b and ``svu_b16`` at 73e8700 on
layouts built at f23a320, ``svu`` at 73e8700, and ``svu_eco``, ``svu_lp``
and ``svu_lp_meco`` at 8b3b898. The later commits change none of those
layouts: the data-drive step of 8b3b898 acts only on a buffer above 300 ps,
and the repairs of ``svu`` and ``svu_b16`` found none, ``svu_1g`` runs its
own ECO stage, and the spare-cell and metal-only changes touch only
``svu_lp`` and ``svu_lp_meco``. ``svu`` failed hold as above, and
``svu_lp``'s first run failed max slew at SS on one hold buffer::

   fail slew/func/SS: 1 pins over; worst hold24739/Y 0.3365 ns (at most 0.32)

The repair after routing had taken that buffer one step, from BUFx2 (498
ps in its own extraction) to BUFx3. It now takes larger buffers until the
slew reads 300 ps or less, and gave BUFx4 at 257.5 ps. The first run of
``svu_lp_meco``, on the ``svu_lp`` layout of that failed run, failed the
same slew item and its gate-level directed test (below), and was ended. The
runs that followed read::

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
     - +99.9 ps
     - +88.2 ps
     - +48.6 ps
     - +62.5 ps
     - +95.1 ps
   * - hold at SS / FF
     - +10.0 / +6.2 ps
     - +20.7 / +6.9 ps
     - +14.3 / +1.6 ps
     - +7.1 / +0.5 ps
     - +18.2 / +4.1 ps
   * - power at TT
     - 118.01 mW
     - 118.2 mW
     - 145.70 mW
     - 142.08 mW
     - 71.66 mW
   * - static drop VDD / VSS
     - 1.31 / 2.18%
     - 1.31 / 2.18%
     - 1.17 / 1.63%
     - 1.73 / 1.50%
     - 0.57 / 0.80%
   * - clock pin slew (TT), port skew (SS)
     - 53.7, 16.8 ps
     - 56.9, 17.4 ps
     - 58.1, 15.7 ps
     - 51.7, 17.1 ps
     - 56.3, 14.4 ps
   * - synthesized, placed cells
     - 64,881, 85,745
     - the ECO of ``svu``, 85,907
     - 65,068, 87,860
     - 68,681, 93,766
     - 64,348, 87,904
   * - cell area, SLVT cells
     - 12,925 um2, 0.90%
     - 12,938 um2, 0.90%
     - 13,123 um2, 6.70%
     - 13,825 um2, 0.93%
     - 13,169 um2, 0.85%
   * - operations a cycle, pop latency
     - 3.10, 5 cycles
     - 3.10, 5 cycles
     - 3.10, 5 cycles
     - 3.36, 5 cycles
     - 3.10, 5 cycles

Hold at FF is the tightest figure on the derivative (+0.5 ps, a scan
input of pipe 2's context registers) and on the grade (+1.6 ps, an input
port), both after the 8 ps of hold uncertainty that the limits set.
The ECO's cell area is 62 um2 under its goal of 13,000 um2. Every run's
mutant check passed with the survivors of relayout_01 and relayout_02: the
done FIFO's write-side reset register stuck at 0 and the register port's
reset level in the access term (7 and 10, 8 and 10 in the derivative's
draw, 6 and 10 in the revision's), 90 and 95, and on ``svu_lp`` also 14, a
macro gate's test enable. The cell counts and SLVT shares are read from the
final DEFs, and the synthesized counts from the runs' figures.

``svu_lp_meco`` ends open on the same item as in relayout_02. Its frozen
(18 of 18), equiv, rtl, bench, slack, electrical, clocks, drop and power
checks passed, and the gate-level runs of the synthesized netlist passed
every test from all four start states. On the routed netlist the locked
directed test failed from all four start states, exactly as before::

   fail final/test=directed: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: ERROR 37892.810 ns core_cycle=30314 test=directed: starved fill: case not reached (FREE_PAGES 1 before and 1 during the wait, ...

This run is the retry of the tool row in ``signoff/pending`` on the new
netlists. The project's own run of every locked test on the routed
netlist (``make bench-meco-routed``) passed 12 of 12, and its bad case
failed as it must.Its other figures lie within
1.4 ps and 0.01 mW of ``svu_lp``'s: setup +95.0 ps, hold at SS / FF +16.8
/ +3.5 ps, 71.66 mW, drop 0.57 / 0.80% and clock pin slew 56.3 ps.

Own checks
----------

We ran every target of ``SIGNOFF_OWN_CHECKS`` in the clone, one at a time,
once the layouts of ``svu``, ``svu_eco``, ``svu_1g`` and ``svu_b16`` were
final, and the 35 targets of ``svu_lp`` and ``svu_lp_meco`` again on their
final layouts. Every check passed and every bad case failed as it must,
except:

* The proofs against the RTL (``make equiv``, ``equiv-1g``, ``equiv-b16``,
  ``equiv-lp``, ``equiv-meco``, ``meco-edit-equiv``) ended INCONCLUSIVE, as
  on the layouts before (``signoff/pending``): the equivalence checker used
  up its budget after about 520 to 560 s without relating the registers.
  ``equiv-lp``, ``equiv-meco`` and ``meco-edit-equiv`` ran on ``svu_lp``'s
  first layout of this record, whose placed netlist differs from the final
  one only in five spare-cell groups. Every proof of a placed netlist
  against its synthesized netlist, ``svu_lp_meco``'s edited netlist among
  them, passed EQUIVALENT, and the spoiled copy failed.
* The hand-off views of all six levels were written anew (``make handoff-level`` for each level, as ``make handoff`` does). ``make handoff-check`` passed 15 of
  15 items on ``svu``, ``svu_eco``, ``svu_1g`` and ``svu_b16``. Its runs
  on ``svu_lp`` and ``svu_lp_meco`` and ``make handoff-check-bad`` had not
  ended when this record was written, so they are not counted.
* ``make worst-paths``, ``timing-compare``, ``power-groups`` and its bad
  case, ``macro-clock-arrivals``, ``macro-hold``, ``lp-power`` and
  ``meco-edit-hold`` with its bad case passed on the sign-off runs above,
  and ``doc/power_groups.rst`` was written anew from them.

The rules bench passed 24 of 24 and the internal checks passed on both RTL
sets. ``make check-spares-lp`` reads 1,240 spare cells with their tie
cells, 1.41% of 87,904 standard cells, in 62 groups, and every control cell
within 20.0 um of a group. ``make meco-change-list`` reads 29 spare cells
and 66 nets rewired, on M1, V1, M2, V2, M3, V3 and M4 only, and wrote
``runs/meco_change_list.rst`` anew. ``make meco-tap-slack`` finds 1,629
endpoints behind the 21 taps, each with at least 50 ps of setup slack, so
no tap is isolated. ``make bench-meco-routed`` passed 12 of 12 on the
routed netlist of ``svu_lp_meco``, and its bad case failed as it must.

What was not run or stays open
------------------------------

* ``svu_lp_meco`` is not signed off: the tool row of its gate-level
  directed test stands (``signoff/pending``).
* The proofs of the placed netlists against the RTL end inconclusive, so
  synthesis has no own proof (``signoff/pending``).
* ``make signoff`` was not run whole from a clean checkout of the final
  commit. The stages were rebuilt in one clone as the fixes landed, and
  the sign-off runs, own checks and hand-off views ran there.
* The integration notes were not measured again on these layouts, except
  where they name relayout_03.
* ``own_shrink`` sees a spill cancelled before its burst only as the lack
  of a burst, since the ports cannot tell it from a spill that never
  started. The release conditions of a held clear (four pages again, a
  waiting pipe or fill, every spill slot in use) are not tested apart.
* The bound of ``fill_wait_slots`` is loose by about 280 cycles in its
  case, and it sees a slot only while its read is outstanding.
