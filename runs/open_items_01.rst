Open items after relayout_02 (open_items_01)
=============================================

No layout changed in this run. We took up the items that
``runs/relayout_02.rst`` left open on the layouts it signed off: the
sign-off command's gate-level run of the directed test on
``svu_lp_meco``, the inconclusive proofs against the mended RTL, and the
hand-off readings that had not run on the new views. The work ran in the
clones of relayout_01 and relayout_02, brought to commit 1207d53 and, for
the proofs of placed netlists, to the make files of da3db32, on the layouts
and sign-off runs recorded there.

Gate-level directed test of svu_lp_meco
---------------------------------------

``signoff run signoff/svu_lp_meco.toml --only gatesim -j 4`` (signoff
1.6d, its own output folder) ended as before, 23 of 24 items in 710 s:

.. code-block:: text

   OPEN  gatesim      23 of 24 items passed, 710 s
           fail final/test=directed: fails from seed1, seed2, seed3, ones: BENCH FAIL, after:
           ERROR 37892.810 ns core_cycle=30314 test=directed: starved fill: case not reached
           (FREE_PAGES 1 before and 1 during the wait, ...

The bench is deterministic, since it draws from its own generators and
not from ``$urandom``, so the four starts differ only in the netlist's
start state. We compared the cycle at which the directed test reaches its
first case, with the same stimulus, in both simulators:

.. list-table:: First case of the directed test, svu_lp_meco
   :header-rows: 1

   * - run
     - design
     - first case at cycle
     - starved fill
   * - sign-off bench
     - RTL
     - 499
     - set up, pass
   * - sign-off gatesim, four starts
     - synthesized netlist
     - 499
     - set up, pass
   * - sign-off gatesim, four starts
     - routed netlist
     - 579
     - not set up, fail
   * - project's event-driven simulator (this run)
     - RTL
     - 579
     - set up, pass
   * - project's event-driven simulator (relayout_02)
     - routed netlist
     - 579
     - set up, pass

The project's simulator gives the same log, line for line, for the RTL
(this run) and for the routed netlist (``make bench-meco-routed`` in
relayout_02), and relayout_02 found the same for the synthesized netlist.
The sign-off command's runs give one timeline for the RTL and the
synthesized netlist and another for the routed netlist, which differs
from the synthesized one by its clock trees, repair buffers and sized
cells, and which its equiv check proves equal in function. Later in the test the sign-off command's routed run and the
project's run part again (14 against 13 spills in the 32/64 case), and by
the starved-fill case the pushing pipes have taken three pages instead of
four. To see where the timelines part, we added to a copy of the bench one
``always @(posedge clk_reg)`` block that prints ``reg_req`` and
``reg_ack``, and ran the directed test on the RTL in Verilator, with the
flags of ``make sim``, and in the project's simulator. The first register
access reads:

.. code-block:: text

   Verilator                                   event-driven simulator
   PROBE edge 12 t=113.710 req=1 ack=0         PROBE edge 13 t=123.710 req=1 ack=0
   PROBE edge 15 t=143.710 req=1 ack=0         PROBE edge 16 t=153.710 req=1 ack=0
   PROBE edge 16 t=153.710 req=0 ack=1         PROBE edge 17 t=163.710 req=1 ack=1
                                               PROBE edge 18 t=173.710 req=0 ack=1

The register port answers at the same edge in both, since ``reg_ack``
is first printed as 1 one edge after the flop takes it in the event-driven
simulator (edge 17) and at that edge in Verilator (edge 16). By the
language's scheduling rules, a process woken by a clock edge reads the
values that registers held before the edge, as the event-driven simulator
shows: the bench sees ``reg_ack`` at edge 17 and drops the request at edge
18. In Verilator the bench's processes read the values that the registers
take at that very edge: the probe sees the request at the edge that sets
it, and the bench sees ``reg_ack`` at edge 16 and drops the request there.
Each access is then one ``clk_reg`` cycle (eight core cycles) shorter, and
the first case comes at cycle 499 in Verilator and at 579 in the
event-driven simulator, as in the table. That the same flop, behind a
clock buffer, updates only after the bench has read it would explain why
the sign-off command's runs of the routed netlists follow the event-driven
timeline at first; we did not probe the routed netlist. They part from it
again later in the test. The row stays a tool row, with this evidence, in
``signoff/pending``.

Proofs against the mended RTL
-----------------------------

The own proofs of the placed netlists ended INCONCLUSIVE on every level in
relayout_02. To find which mend brings this on, we synthesized the RTL of
three commits in separate work trees with the flow's script and proved
each synthesized netlist against its own RTL with the job of ``make
equiv`` (registers paired by behaviour, ``scan_en`` held at 0, the
synthesis stages as guidance) on 3 threads.

.. list-table:: Proofs of synthesized netlists against their RTL, 12 banks
   :header-rows: 1

   * - RTL
     - job
     - verdict
     - time
   * - 5e9ea5f, before both mends
     - as ``make equiv``
     - EQUIVALENT
     - 24 s
   * - 4db4cbd, reset mend
     - as ``make equiv``
     - EQUIVALENT
     - 24 s
   * - 4d99e81, reset and spill engine mends (current RTL)
     - as ``make equiv``
     - INCONCLUSIVE
     - 538 s
   * - 4d99e81
     - registers compared once settled
     - INCONCLUSIVE
     - 520 s
   * - 4d99e81
     - the three resets named for 8 cycles, two modes
     - INCONCLUSIVE, budget of 1,500 s used up
     - 1,425 s

The proof is lost with the spill engine mend. Every inconclusive job ends
the same way. Along the synthesis stages the checker leaves 156 compare
points undecided, 128 of them the next state of the spill engine's
``choice_candidates`` register, and without the stages it finds no
pairing of the registers under which the bank and staging macro inputs
agree (the checker's lines are under *Log excerpts* in
``tools/README.rst``). ``svu_lp``'s placed netlist, given 7,200 s in place
of 600 s and 6 threads, stopped after 834 s with the same result. The
checker's share for each compare point along the stages runs out whatever
the total, so a longer run does not help. The RTL is not changed to ease the proof. The
``equiv`` row of ``signoff/pending`` now says this, and the sign-off
command's equiv and rtl checks, which pass on every level, remain the
proof of record. A last job on the current RTL's synthesized netlist, with
the resets named, registers without reset chosen after the reset, 8
threads and 7,200 s, ended the same way after 4,991 s, with the same 156
points undecided.

Placed netlists against synthesized ones
----------------------------------------

Since the open step is synthesis, we added a proof of each level's placed
netlist, scan chains stitched, against its synthesized netlist, register
by register (``make equiv-placed``, ``equiv-placed-1g``,
``equiv-placed-b16``, ``equiv-placed-lp``; for ``svu_lp_meco`` the edited
netlist against the synthesized netlist of its RTL, ``equiv-placed-meco``).
It covers scan insertion, placement and repair, and the metal-only edit,
on the layouts of record, and CI now runs it on every level that CI
places.

.. list-table:: Placed against synthesized, 3 threads each
   :header-rows: 1

   * - target
     - netlists
     - verdict
   * - ``equiv-placed``
     - ``svu`` (relayout_01)
     - EQUIVALENT
   * - ``equiv-placed-1g``
     - ``svu_1g`` (relayout_02)
     - EQUIVALENT
   * - ``equiv-placed-b16``
     - ``svu_b16`` (relayout_02)
     - EQUIVALENT
   * - ``equiv-placed-lp``
     - ``svu_lp`` (relayout_02)
     - EQUIVALENT
   * - ``equiv-placed-meco``
     - ``svu_lp_meco``'s edited netlist (relayout_02)
     - EQUIVALENT
   * - ``equiv-placed-bad``
     - ``svu_b16``'s placed netlist with the AND2 behind
       ``pipe0_req_ready`` made an OR2
     - NOT EQUIVALENT, as required

Each proof took about a minute. With these, every step from the
synthesized netlist on has a passing proof of the project's own or of the
sign-off command, and only synthesis rests on the sign-off command's rtl
check alone.

Hand-off readings
-----------------

* ``make handoff-check-bad`` on the current views of ``svu_lp`` and
  ``svu_lp_meco`` passed 15 of 15 cases on each.
* ``make macro-clock-arrivals`` read ``svu_lp``'s 22 macro clock pins at
  SS, TT and FF. At SS the ``clk_core`` pins arrive at 216.0 to 350.4 ps
  and the ``clk_axi`` pins at 210.7 to 214.8 ps, with slews up to
  54.2 ps. Against ``svu`` (relayout_01) the depth table's pins and the
  fill staging macro's ``clk_core`` pin arrive 98 to 119 ps earlier.
* ``make check-spares-lp`` now also gives the spare cells' area: 139.6 um2,
  1.05% of ``svu_lp``'s standard-cell area. Their leakage at TT is 1.6 uW,
  summed from the sign-off run's per-instance power table.
* ``scripts/port_paths.tcl`` on ``svu_eco`` gives +160.1 ps at the pipe
  outputs and +138.6 ps from ``pipe3_rsp_credit``.
* ``svu_b16``'s top-arm banks read 2.7 to 3.6 mV on VDD and 3.4 to 4.8 mV
  on VSS in the voltage maps of its relayout_02 sign-off run.

The integration notes carry these figures.

Waiting fill behind eight background fills
------------------------------------------

The rules test ``fill_wait_slots`` stays a listed miss. We read whether a
waiting fill could take over the slot of a background fill instead of a
slot being kept back, which the locked bench forbids. It cannot once that
fill's read is out. *Memory traffic* in ``doc/interface.rst`` allows at
most eight reads outstanding with distinct IDs, the ID being the slot, and
the locked memory model fails a read whose ID is still outstanding
(``tb/svu_axi_memory.sv``). Its page rule also fails a page that is read
again with no write between, as the dropped context's page would be. In
the locked tests that hold eight background fills (``reset_axi`` and the
fill staging case of ``counterexamples``) no pop waits, so they do not
show the conflict, but the randomized runs can. The item therefore
conflicts with the locked bench, and ``signoff/pending`` says so.

Not run
-------

* ``make signoff`` from a clean checkout was not run on this commit. The
  layouts, sign-off runs and own checks of record are those of
  relayout_01 and relayout_02.
* The own proofs of the placed netlists against the RTL were not
  repeated, since their inputs did not change.
