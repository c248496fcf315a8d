Own checks
==========

The sign-off command does not trace scan chains, judge unknown values, read
the updated kit or look inside the design, so we run these checks ourselves.
``make signoff`` runs every one of them after the sign-off runs. CI runs the
floorplan, reset, kit, remap and internal checks, the grade's bench in two
and in four states, the derivative's floorplan, equivalence and reset
checks, the proofs of the placed netlists of ``svu``, the grade, the
derivative and the revision against their synthesized netlists, and the ECO's bench runs. Every check has a bad input that it must
reject.

==============================  ============================================  =====================================
Check                           What it holds                                 Bad input
==============================  ============================================  =====================================
``make check-floorplan``        outline, notch, pins, macros, halos, SLVT     ``tests/cases/check_floorplan_bad``
                                share, utilization, layers, chains
``make scan-shift``             each chain traced in the routed netlist and   one flop taken out of chain 5
                                shifted from X in four states
``make reset-x``                no control output unknown during or after     reset of stage A's valid removed
                                each reset, on the RTL and the netlist
``make internal-checks``        assertions on internal state catch the        the five mutants, applied to a
                                mutants that the ports cannot show            copy of the RTL
``make kit-check``              the updated kit: counts of withdrawn cells,   ``tests/cases/kit_bad``
                                ratio of every changed value, no withdrawn
                                name left
``make eco-remap-test``         the remap of every withdrawn function,        an inverter turned into a buffer
                                proved equal by the equivalence checker
``make eco-check``              no withdrawn cell in the ECO netlist and      ``tests/cases/eco_check_bad``
                                DEF, macros and die as frozen
``make eco-equiv``              ECO netlist equal to the frozen routed        (the checker's own verdict)
                                netlist, register by register
``make equiv-placed``           the placed netlist, scan chains stitched,     as ``equiv-placed-bad``
                                equal to the synthesized one, register by
                                register
``make handoff-check``          every hand-off view of the six levels         15 spoiled copies of the views of
                                present and read back                         each of ``svu``, ``svu_b16``,
                                                                              ``svu_lp`` and ``svu_lp_meco``
``make check-floorplan-1g``     the floorplan and scan checks on the grade    as ``check-floorplan``
``make withdrawn-1g``           no withdrawn cell in the grade's synthesized  as ``eco-check``
                                and routed netlists
``make equiv-1g``               the grade's placed netlist equal to the RTL   (the checker's own verdict)
``make equiv-placed-1g``        ``equiv-placed`` on the grade                 as ``equiv-placed-bad``
``make scan-shift-1g``          the grade's chains traced and shifted         as ``scan-shift``
``make reset-x-netlist-1g``     no unknown control output after reset on the  as ``reset-x``
                                grade's netlist
``make ir-share-1g``            the grade's VDD drop within the 1.31% share   the first run on the grid of
                                that ``svu`` takes                            ``svu`` (1.51%)
``make grade-bench``            crossings with the AXI phase drifting and     a crossing pointer read ahead of
                                every reset at its minimum in ns              the link level
``make grade-bench-4state``     the grade's bench in the four-state           as ``grade-bench``
                                simulator, from an unknown start
``make check-floorplan-b16``    the floorplan and scan checks on the          a copy of its placed DEF with a
                                derivative, and each pipe's two bank pairs    bank raised, two banks of pipes 0
                                in the middle band and the top arm            and 1 swapped, a table turned and a
                                                                              register in the notch
``make scan-shift-b16``         the derivative's chains traced and shifted    as ``scan-shift``
``make reset-x-netlist-b16``    no unknown control output after reset on the  pipe 0's ``a_valid`` freed of the
                                derivative's netlist                          core reset in a copy of the netlist
``make withdrawn-b16``          no withdrawn cell in the derivative's         ``tests/cases/withdrawn_cells.v``
                                synthesized and routed netlists
``make equiv-b16``              the derivative's placed netlist equal to its  the AND2 behind ``pipe0_req_ready``
                                own RTL (16 banks)                            turned into an OR2
``make equiv-placed-b16``       ``equiv-placed`` on the derivative            ``make equiv-placed-bad``: the
                                                                              derivative's placed netlist
                                                                              spoiled as for ``equiv-b16``
``make check-floorplan-lp``     the floorplan and scan checks on the          svu's bad layout of
                                low-power revision                            ``check-floorplan-bad``
``make check-macros-lp``        every macro in the place and orientation it   a copy of svu's DEF with a bank
                                has in svu's routed DEF                       moved, the depth table turned and
                                                                              a staging macro removed
``make scan-shift-lp``          the revision's chains traced and shifted      as ``scan-shift``
``make reset-x-netlist-lp``     no unknown control output after reset on the  as ``reset-x-netlist-b16``
                                revision's netlist
``make withdrawn-lp``           no withdrawn cell in the revision's           ``tests/cases/withdrawn_cells.v``
                                synthesized and routed netlists
``make equiv-lp``               the revision's placed netlist equal to its    as ``equiv-b16``
                                patched RTL
``make equiv-placed-lp``        ``equiv-placed`` on the revision              as ``equiv-placed-bad``
``make internal-checks-lp``     the internal-state checks on the revision's   the five mutants of svu and a
                                RTL, with every macro clock edge enabled      macro gate's test enable inverted
``make check-spares-lp``        the revision's spare cells: count, mix per    a copy of its DEF with a cell
                                group, every input tied, every output open,   removed, an output driving a net,
                                spread against the control units              an input untied and groups moved
``make check-meco``             the ECO adds, removes, moves and resizes no   a copy of the base DEF with a cell
                                cell and rewires only spare pins and the      moved, a cell added and a base pin
                                one listed pin                                moved to another net
``make meco-change-list``       the spare cells, connections, nets and        a copy with known changes on four
                                metal and via layers that the ECO changed     nets and five layers
``make meco-edit-equiv``        the edited netlist equal to the ECO's         (the checker's own verdict)
                                resynthesized RTL, before routing
``make equiv-meco``             the ECO's final netlist equal to its RTL      as ``equiv-b16``
``make equiv-placed-meco``      the edited netlist equal to the synthesized   as ``equiv-placed-bad``
                                netlist of the ECO's RTL, register by
                                register
``make check-floorplan-meco``   the revision's placed layout and the chains   as ``check-floorplan-lp``
                                of the ECO's final layout
``make scan-shift-meco``,       the ECO's chains, reset and cells, as for     as for the revision
``reset-x-netlist-meco``,       the revision
``withdrawn-meco``
``make bench-meco-base``        the added test fails on the revision's RTL    (the test itself, on the
                                and netlist with a spill write on AXI, and    revision)
``make bench-meco-netlist``     passes on the ECO's netlist
``make bench-meco-routed``      every locked run of the ECO's bench passes    the routed netlist with one spare
                                on its routed netlist, without tap, fill and  XNOR of the edit made an XOR,
                                decap cells, in the netlist simulator with    where the added test must fail
                                the kit's cell models                         on the spill write
``make meco-tap-slack``         setup slack at SS behind every tapped net,    the same reading with a bound of
                                from the revision's sign-off, above 50 ps     200 ps
``make meco-edit-hold``         hold at FF behind every changed net in both   a copy of the ECO's table with one
                                sign-off runs, not negative                   endpoint at -1 ps
``make power-groups``           each level's power by group sums to the       one clock buffer dropped from a
                                sign-off report's group figures to 1 nW       copy of the derivative's report
``make check-reset-domains``    no flop or memory port that a reset leaves    ``tests/cases/reset_domains_bad``
                                undefined takes its enable or data from that
                                reset's asynchronous nets, on the RTL of
                                ``svu``, ``svu_b16``, ``svu_lp`` and
                                ``svu_lp_meco``
==============================  ============================================  =====================================

Reset-domain check
------------------

A reset asserts asynchronously, so a flop that the reset does not clear can
capture a mixed or metastable value when its enable or data comes from a
flop that the reset clears asynchronously, or from the reset net itself.
Simulation with the reset edges moved off the clock edges cannot show this,
so ``scripts/check_reset_domains.py`` looks for the structure.

* It elaborates a level's RTL set from its design description with Yosys
  (``read_slang``, then ``proc`` and ``flatten``, the clock gate models kept
  as black boxes) and reads the netlist.
* For each asynchronous reset it steps the netlist in three values over the
  first three edges of the reset, from an unknown state, under every setting
  of the inputs that steer an asynchronous control (``scan_mode``). A flop
  bit that holds a constant after them is defined by the reset.
* Every other flop and every memory write port is flagged when its enable,
  address or data, in its own clock, comes from a reset net or from a flop
  that this reset clears asynchronously. The first stage of a synchronizer
  from another clock is left to the crossing checks. Each asynchronous clear
  that feeds a flagged flop is reported as a racing clear.
* Findings judged harmless stand in ``scripts/reset_domains_allowed.txt`` as
  a flop pattern, a reset and a reason. They are payload fields used only
  beside a valid bit that the same reset clears, such as slot fields, request
  payload, AXI addresses, IDs and write data. A rule that matches nothing is
  printed as a note.
* The check exits with 1 on a finding and with 2 when it cannot run.

``make check-reset-domains-bad`` runs
``tests/cases/reset_domains_bad/bad.sv``, a FIFO written at the entry that an
asynchronously cleared pointer selects, which must fail with exactly the
findings of ``bad.fails``, and its twin ``good.sv``, whose pointer sees the
reset through a register, which must pass. On the RTL of release 1.3 the
check reports 12 sites on each of the four sets (the storage of the four
crossing FIFOs, ``access_done``, ``ack_level``, ``reg_rdata``, ``reg_ack``
and ``held_id``), and none on the current RTL. It runs in CI with the
internal checks.

Limits of the check:

* It is structural. It finds a path from an asynchronous net into an enable
  or data pin, and it does not judge timing or whether a race can really
  change a value.
* It reads the RTL as Yosys elaborates it, not the synthesized or routed
  netlist, so a path that synthesis or the scan and repair steps add is not
  seen.
* The allowed list rests on reading the RTL. The check does not prove that
  a listed payload is used only beside its valid bit.

``make eco-changes`` lists every instance and net that the ECO changed.
``make worst-paths`` and ``make timing-compare`` write the timing tables of
the run records, and ``make power-groups`` the power table of the
integration notes. ``make lp-power``, ``make macro-hold`` and ``make
macro-clock-arrivals`` write the revision's power against ``svu``, the
worst hold at each macro's inputs at FF and the macro clock arrivals per
corner.

The block is flat, so there is no timing across a hierarchy of levels to
check. The sign-off command times the whole block in one netlist.
