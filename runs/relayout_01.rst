New layouts of every level on the mended RTL (relayout_01)
==========================================================

The mends of ``runs/defects_01.rst`` change the spill engine, the
allocator, the pipes' response flags, the crossing FIFOs, the register
port and the AXI channel logic, so every level was laid out again from the
RTL of commit 4d99e81 with the flow changes below, in a clean clone with
an empty ``build/`` (``make signoff-layouts``, then the stages that the
fixes changed). Each level was then signed off with ``signoff run
signoff/LEVEL.toml --record``, which renewed its figures in
``runs/signoff.csv``.

Choice of run by level
----------------------

.. list-table::
   :header-rows: 1

   * - level
     - run
     - reason
   * - ``svu``
     - new run from the RTL
     - the mends touch hundreds of cells in six units, and a functional
       ECO of the frozen layout would need the same synthesis
   * - ``svu_eco``
     - the kit-update ECO (``eco/eco.tcl``) on the new ``svu``
     - the level is by definition the ECO of the frozen database on the
       updated kit, and its script finds every object by query
   * - ``svu_1g``
     - new run with its ECO stage
     - its own flow from the RTL, as for ``svu``
   * - ``svu_b16``
     - new run
     - its own flow from the RTL at 16 banks
   * - ``svu_lp``
     - new run with its spare cells and repair after routing
     - its own flow from the patched RTL, which the mends change in the
       same six units
   * - ``svu_lp_meco``
     - metal-only ECO on the new ``svu_lp``
     - the level's purpose is a fix on the base's spare cells in metal
       only. Its RTL patch applies unchanged and now compares the mended
       count, but the free count is no longer a register, so the edit
       must tap the select that now gives it

Layouts
-------

``make signoff-layouts`` on a clean clone of 4d99e81 built ``svu`` with
its ECO, ``svu_1g`` with its ECO stage and ``svu_lp`` in about 14 minutes.
Four misses then needed flow changes, each judged on the layout and the
sign-off reports of this run:

* ``svu_b16``'s detailed route ended every extra pass at 20 violations
  (two shorts on M4, end-of-line and spacing faults) between the tables and
  the bank pairs near x 150 to 183 um, trading them between the same nets,
  so the flow's final report refused the layout (RCX-0577). The route hook
  now destroys the wires of the nets that the report names and routes them
  again; the next run ended at 0 violations. Levels that route clean never
  reach that step.
* ``svu_b16``'s first sign-off failed clock pin slew at TT: 22 sinks of one
  leaf at up to 60.8 ps against 60, on the crossbar's access select
  registers of requester 3. Setup (+93.2 ps), hold at FF (+4.1 ps), power
  (141.9 mW) and every other check passed. The derivative now runs the
  revision's repair after routing (``flow/route_eco.tcl``), which upsized
  24 tree buffers and buffered one staging macro input at -4.1 ps in the
  router's view.
* ``svu_1g`` missed hold at FF by 1.8 ps from ``spill_stage_wdata[38]`` into
  the spill staging macro (50 ps of library hold on a 48 ps wire). Its ECO
  stage now buffers each endpoint within 5 ps at FF; the next layout read
  setup +28.8 ps and hold +5.3 ps (``--only slack,electrical``). Its whole
  sign-off then failed clock pin slew at TT, 26 sinks at up to 64.4 ps on
  the spill staging data registers, so the stage also upsizes a tree
  buffer whose sink slew passes 85 ps at SS (``clkbuf_leaf_61_clk_core``,
  BUFx6f to BUFx8, 92.8 ps).
* ``svu_lp`` failed slew at SS: hold buffer ``hold26784`` in front of eleven
  write-mask pins of table 0 read 342 ps at its output against 320. Its
  repair after routing now upsizes a buffer above 300 ps (BUFx3 here), and
  ``--only slack,electrical`` then passed with setup +64.1 ps and hold at
  FF +0.95 ps.

Sign-off
--------

Two whole runs at a time fit the machine. The first runs of ``svu_eco``
and ``svu_lp`` were ended by the kernel's out-of-memory killer when three
sign-off runs, a CI run and the project's own checks were side by side
(48 GB in use); both were started again alone beside one other run.

``svu`` (``-j 4``, 55 min, 8.97 GB for the sign-off process)::

   SIGNOFF PASS svu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (signoff_05)
     - relayout_01
   * - setup at SS
     - +98.2 ps
     - +101.6 ps
   * - hold at SS / FF
     - +20.7 / +4.3 ps
     - +15.3 / +1.9 ps
   * - power at TT
     - 118.06 mW
     - 118.25 mW
   * - static drop VDD / VSS
     - 1.31 / 2.17%
     - 1.31 / 2.18%
   * - clock pin slew (TT), port skew (SS)
     - 50.8, 18.9 ps
     - 48.1, 22.7 ps
   * - synthesized, placed cells
     - 62,169, 83,819
     - 64,608, 86,510
   * - cell area, SLVT cells
     - 12,730 um2, 0.96%
     - 12,958 um2, 1.00%

Hold at FF is now +1.9 ps, at the staging macro inputs, below the +4.3 ps
of release 1.3. The sign-off command's mutant check passed with four
survivors: 7 (``u_spill_done_fifo.write_reset_q`` stuck at 0, a new
register of the mend) and 10 (``u_port_reset_sync.sync_stage2`` in the
access term), beside 90 and 95 of the earlier levels.

``svu_lp`` (``-j 5``, 44 min)::

   SIGNOFF PASS svu_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - lp_05
     - relayout_01
   * - setup at SS
     - +91.1 ps
     - +64.1 ps
   * - hold at SS / FF
     - +6.7 / +3.9 ps
     - +6.1 / +1.0 ps
   * - power at TT
     - 71.70 mW
     - 71.79 mW
   * - static drop VDD / VSS
     - 0.59 / 0.79%
     - 0.60 / 0.80%
   * - clock pin slew (TT), port skew (SS)
     - 49.9, 23.7 ps
     - 51.1, 19.6 ps
   * - placed cells, of which spare cells
     - 88,847, 1,300
     - 91,652, 1,740
   * - cell area, utilization over the L-shaped core
     - 13,135 um2, 52.8%
     - 13,445 um2, 53.6%

The spare-cell count of this layout is 1,740 in 87 groups, read by the
spare-cell check in relayout_02, which fails it (``runs/relayout_02.rst``).
Setup lost 27 ps against lp_05. The worst hold at FF, +1.0 ps, is on a
scan path between two context registers of pipe 3, which the repair after
routing read above its 5 ps margin. Mutants 6, 10, 14, 90 and 95 survive
in this level's draw; 6 and 10 are the new reset registers named above.

Not signed off in this run
--------------------------

* ``svu_eco``: its run was ended twice by the out-of-memory killer, five
  minutes in each time, after its equiv, design, grid, structure, size and
  placement checks had passed, and there was no time left for a third.
* ``svu_1g``: the layout with the clock leaf fix passed ``--only
  clocks,slack,electrical`` in its slack and electrical checks (setup and
  hold as above); its clocks check had not ended when this record was
  written, and it was not signed off whole.
* ``svu_b16``: the layout with the repair after routing failed the same
  check again (``SIGNOFF FAIL``, 27 passed): 22 sinks of the same leaf at
  60.77 ps, on ``u_crossbar.g_requester[3].access_select``. The repair's
  bound of 85 ps at SS, taken from ``svu_lp``, did not reach that leaf,
  whose slew the router's extraction reads lower than sign-off does.
  Setup +92.2 ps, hold at SS / FF +17.4 / +2.7 ps, 141.89 mW, drop VDD /
  VSS 1.73 / 1.50%, port skew 23.4 ps and 3.36 operations a cycle passed.
  The next step is to read that leaf's slew in the repair and set the bound
  from it.
* ``svu_lp_meco``: the ECO on the new base was built and checked in a clone
  of cdb8795 (frozen and equiv pass, setup +64.1 ps, hold at FF +0.95 ps
  from ``--only slack``, the ECO's own checks pass), but not in this run's
  clone and not signed off. ``runs/meco_change_list.rst`` still describes
  the ECO on meco_02's base.

The four levels are taken up in ``runs/relayout_02.rst``.
