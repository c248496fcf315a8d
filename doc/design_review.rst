Design review
=============

The plan was reviewed before design work, from the requirements and the plan
alone. The reviewers worked concrete cases through it and reported only the
faults they could show with a failing case. Each finding was accepted, and the
plan now carries its fix.

The column "covered by" names where each case is tested: a bench run by its
testbench arguments (``+test=...``), or a check by its make target or
sign-off check. A bench run counts as passing when it passes at 12 banks, the
design's default, both in ``make sim`` (Verilator) and in the four-state
simulator. ``make model`` runs the two Murphi models (*Protocol models*),
which pass and, with each rule turned off, fail as expected. They also hold
DR-1, DR-3, DR-8, DR-10, the forwarding part of DR-2 and second-review cases
1, 2, 5 and 6, at the small sizes that the models state.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 7 28 24 25 10

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - result
   * - DR-1
     - high
     - A single context pushes 65 entries while some 500 pages are free. Its
       ninth page needs ring slot 0, which still holds its first page, and
       the free count is far above SPILL_LOW, so no spill starts. The first
       page leaks or the pipe stalls for good.
     - A context that reaches seven pages on chip spills its own oldest page
       ahead of the round robin, whatever the thresholds. A push that needs
       the slot before then holds its pipe.
     - ``+test=directed`` (one context pushed to 130 entries with SPILL_LOW
       at 0)
     - passes
   * - DR-2
     - high
     - A pop crosses a boundary and queues the refill of slot 0, a push
       crosses back in the next cycle, and the refill lands later as the
       second page. Two more pops then return entry 7 of the first page where
       entry 15 is due.
     - A refill carries its context and page index and is dropped when the
       stack has moved away. A refill landing with an operation on its
       context is forwarded into stage C.
     - ``+test=directed`` (the sequence of the case, then back-to-back
       requests on that context)
     - passes
   * - DR-3
     - high
     - A context with three pages is chosen as victim. A pop makes the victim
       its second page, the OKAY frees the page, another context is given it,
       and both write it.
     - A spill is cancelled when a refill reads the victim's slot, and slot
       clears and refills share one queue. Victims need four pages on chip.
     - ``+test=spill +seed=1``, ``+test=spill +seed=2`` (spills under pops,
       with the per-page write and read rules at the AXI port)
     - passes
   * - DR-4
     - high
     - The spare page of an emptied top page was kept only in the table, so a
       push crossing took a new page. Each pop and push pair across one
       boundary leaked a page, and all 512 were gone in about 256 cycles.
     - The spare page and its valid bit are context flops, and a push
       crossing takes the spare first.
     - ``+test=disjoint`` and ``+test=directed`` (boundary crossings, then a
       bound on the fall of FREE_PAGES)
     - passes
   * - DR-5
     - medium
     - Ring slots 0 to 3 were all in table 0. Shallow stacks moving across a
       boundary sent every refill to one port and held the unit to 2.0
       operations a cycle.
     - Slots alternate between the tables by parity, and a refill is issued
       only when the top page falls to four entries, so a stack moving across
       one boundary makes no table traffic.
     - ``+test=disjoint``, ``disjoint_ops_per_cycle`` at least 4.0
     - passes, 4.00
   * - DR-6
     - high
     - An AXI reset clears a Gray pointer from 5 to 0, three bits at once.
       The core's synchronizer samples 6 or 7 before it sees the reset, and
       stale staging pages go into banks as finished fills. A core reset
       alone gives the mirror case.
     - Either reset clears both ends of every crossing. A side ignores the
       pointers while it sees the other side's reset, and the AXI channel
       logic finishes its issued bursts before it reports its end empty.
     - ``+test=reset_core``, ``+test=reset_axi``, ``+test=reset_reg``,
       ``+test=reset_all`` (each reset alone and together at its minimum
       length, asserted at points across crossing transfers)
     - passes
   * - DR-7
     - medium
     - Push 8,193 starts logical page 1,024, whose address is page 0 of the
       next context's region, and overwrites another ray's spilled entries.
     - A push at 8,192 entries is dropped and sets STATUS.OVERFLOW.
     - ``+test=directed`` (overflow, then pops at page indices above 1,000)
     - passes
   * - DR-8
     - medium
     - Victims needed three pages and fills started at two, so a three-page
       context was spilled and filled back without end. A SPILL_HIGH of 512
       never stops spilling, and with a SPILL_LOW of 0 a fill that needs a
       page starts no spill.
     - Victims need four pages on chip. A waiting fill starts spilling as a
       waiting pipe does. Fills run only at or above SPILL_LOW, or for a
       waiting pop. The thresholds are clamped on write.
     - ``+test=spill +seed=1`` and ``+test=spill +seed=2`` (thresholds at 0
       and at the clamp, the port quiet once the pipes idle),
       ``+test=directed`` (review case 5 at four threshold settings)
     - passes
   * - DR-9
     - high
     - Context registers sit behind clock gates opened only by writes, and the
       scan flops have no reset pin. An idle context keeps its depth and top
       page through a core reset while its page goes to another context.
     - The enable of each gate is the write enable or the synchronized reset.
     - ``+test=reset_core`` (idle deep contexts popped after each reset),
       ``+test=reset_all``, and the pop of every context after each core
       reset in every run, also in the four-state simulator
     - passes
   * - DR-10
     - high
     - A cancelled spill's write (ID 3) is still unanswered when the same page
       is spilled again (ID 5). The ID 5 OKAY frees the page, ID 3 lands
       later, and memory keeps the old data.
     - A cancelled spill stays in flight for its context until its response,
       and a context has one spill or fill in flight at a time.
     - ``+test=directed`` (a cancelled own spill answered late, with the
       memory reordering across IDs), ``+test=spill +seed=1``,
       ``+test=spill +seed=2``
     - passes
   * - DR-11
     - high
     - The bottom arm (0.6 H, 84 to 87 um) must hold a 40 um south band, a
       42 um bank and its halo, and the top arm four bank pairs (174 um) and
       the staging column. With a 10 um halo neither fits, and a frozen
       outline cannot grow.
     - Bands are sized from the frozen H (south band about 36 um, 2 um halo
       on the sides without pins), and the floorplan script checks that
       every band fits before it writes the outline.
     - band check of the floorplan script, ``make check-floorplan``
     - passes on the placed layout at H = 156.6 um (place_07), not usable yet
       on the routed DEF (route_01). The outline is not frozen
   * - DR-12
     - medium
     - A bound of one destination period (1.25 ns) on an AXI-to-core Gray
       pointer is longer than the 1.0 ns source period, so two increments can
       overlap and the core decodes a pointer that was never written.
     - Multi-bit Gray crossings are bounded at 0.8 ns in both directions, and
       single-bit levels at one destination period.
     - sign-off timing (``slack``) of the crossing bounds in both modes
     - met on every routed level (relayout_01, relayout_02)
   * - DR-13
     - high
     - Seventeen AOI and OAI functions exist only at xp33, and some have no
       AO or OA counterpart, so the kit update cannot be met by swapping
       cells.
     - The ECO remaps them by function-preserving decomposition, legalizes,
       routes incrementally and proves the result equal to the frozen
       netlist.
     - ECO banned-cell check and equivalence run (``make eco-check``,
       ``make eco-equiv``, ``make eco-remap-test``)
     - passes (``runs/eco_02.rst``)
   * - DR-14
     - medium
     - Eight credits cover a 7-cycle credit loop with one to spare. The extra
       crossbar stage, or a receiver one cycle late with its credit, caps a
       pop-only stream at 3.56 operations a cycle.
     - 12 credits at reset, and the receiver returns each credit at most two
       cycles after the response.
     - ``+test=disjoint`` (pops only, each credit returned two cycles late,
       no pipe held)
     - passes

Smaller corrections taken into the plan: the home top-arm pairs are 145 to
200 um of wire from their ports and a borrowed page up to 350 um, 3% of the
supply is 21 mV at the typical corner where the drop is judged, and the feed
pattern of the power grid is stated.

Second review
-------------

The second review found six more cases. Each was accepted, and its fix is part
of the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 25 29 29 12

   * - case
     - failing case
     - outcome and fix
     - covered by
     - result
   * - 1
     - A fill in flight held no ring slot, so a burst of pushes took its
       slot. The context then deadlocked or lost a page.
     - A fill reserves its ring slot and counts its page as on chip from its
       start. A push that needs that slot waits for the fill, and then for the
       context's own spill.
     - ``+test=directed`` (a fill held back while 60 pushes hit its context)
     - passes
   * - 2
     - The own spill was queued only as the seventh page arrived, so a deep
       stack could hang with pages free, for example after an error
       response.
     - The own spill is a level condition (seven or more pages on chip and no
       spill or fill in flight), checked again when it starts, so a spill
       that failed is tried again.
     - ``+test=directed`` (a failed first own spill above SPILL_LOW),
       ``+test=spill +seed=1``, ``+test=spill +seed=2`` (failed write
       responses)
     - passes
   * - 3
     - One domain's reset asserted asynchronously into crossing logic whose
       consumers in the other domain kept running.
     - The other domain learns of the reset through a synchronized level.
       While it is low, that side shows no entry and clears its pointers, and
       its synchronized pointer passes one register more than the level. The
       minimum reset lengths cover both steps.
     - ``+test=reset_axi`` (including a cancelled spill across an AXI reset),
       ``+test=reset_core``, ``+test=reset_all``
     - passes
   * - 4
     - A page lost by a failed fill could be spilled again, and its lost
       entries then came back as good data.
     - A loss watermark per context marks the lost positions, whatever later
       happens to the page.
     - ``+test=directed`` (the page spilled and filled again after a failed
       fill), ``+test=spill +seed=1``, ``+test=spill +seed=2``
     - passes
   * - 5
     - At 12 banks three pages per context take every page and leave no
       victim with four.
     - When no page is free and no context has four pages on chip, a victim
       with three is accepted.
     - ``+test=directed`` (every page taken by contexts of three pages, then
       one push more on each pipe, at four threshold settings)
     - passes at 12 banks
   * - 6
     - A spare page could be reclaimed and written again before the pop that
       emptied it was granted.
     - A spare is reclaimed only when its pipe has no ungranted bank request
       to that page.
     - ``+test=directed`` (reclaims during boundary crossings on borrowed
       pages, which raises the chance of the case but cannot force it)
     - passes

Third review
------------

After RTL freeze the three-page victim rule, which had been left open, was
reviewed from the requirements, the plan and the control notes alone, with
the spill and fill model at hand. The review found no livelock with the
pipes idle at threshold settings of 0/0, 1/64, 32/64, 0/376 and 376/376, and
no deadlock with every context at three pages. It found the cases below
against the documents as they were then written. The RTL already took the
rules of rows 1 and 2, so only the documents changed.

.. list-table::
   :header-rows: 1
   :widths: 5 7 28 30 20 10

   * - case
     - severity
     - failing case
     - outcome and fix
     - covered by
     - result
   * - 1
     - high
     - With SPILL_HIGH at 0 and every page taken by contexts of three pages,
       a push crossing waits for a page. If spilling stops at SPILL_HIGH
       whatever started it, no spill is wanted and the pipe holds for good.
     - The design keeps spilling wanted in every cycle in which a pipe waits
       for a page or a fill asks for one while none is free, whatever the
       thresholds. The plan, the control notes and the interface now say so.
     - ``+test=directed`` (the push that waits at 0/0 with no page free),
       ``make model`` (its threshold setting 0/0)
     - passes
   * - 2
     - high
     - A waiting pop's fill, listed first in the choice order, is a
       candidate in every cycle although no page is held, so the reclaims
       and victims that would free a page are never offered.
     - The design offers a fill only while a page is held and a fill slot is
       free. The control notes now put the condition into the choice list.
     - ``+test=directed`` (the pop into memory that waits for its fill with
       no page free, at 32/64 and at 0/0)
     - passes
   * - 3
     - medium
     - A pop waits for a fill while other pipes push across page boundaries
       faster than spilling frees pages. Pipe allocations win over fills, so
       every freed page goes to the pushing pipes, and the waiting pipe holds
       until they stop, at worst about 0.66 ms (the depth limit).
     - First accepted without change. Taken up again as a forward-progress
       fault and fixed after freeze: a fill that a pop waits for now takes
       the first free page ahead of every prefetch queue, and the
       specification bounds the wait. The model cannot show this case
       (*Protocol models*).
     - ``+test=directed`` (three pipes pushing into new pages while a pop
       of the fourth waits for its fill)
     - fixed
   * - 4
     - low
     - "A pipe waits through a fill that one of its pops waits for" also
       holds while that fill is in flight, which would let three-page
       victims go on after the fill has its page.
     - The wait through a fill lasts while the fill waits for a page, as the
       design takes it. The plan now says so.
     - wording
     - fixed
   * - 5
     - low
     - A three-page victim drops to two pages and is at once a fill
       candidate, and one waiting push can take several such victims, so
       "each page moves at most once" does not hold over a whole run.
     - The plan now states the claim from the moment no pipe waits. The
       number of victims for one wait is not bounded by the rule, since
       victims are chosen while earlier spills are in flight (5 at the
       bench's usual latency, 9 with responses 200 cycles late). This costs
       AXI bandwidth only while a pipe waits, and is accepted.
     - ``+test=directed`` (review case 5 and the waits with no page free,
       which print the victim counts)
     - passes, counts printed, not bounded
   * - 6
     - low
     - The throughput window left out fills, which run while the free count
       is at least SPILL_LOW, and spills caused by a waiting pipe.
     - The interface's window now also needs no waiting pipe and no context
       with pages in memory and two or fewer on chip.
     - wording
     - fixed
   * - 7
     - low
     - With the free count exactly at SPILL_LOW and a fill candidate that no
       pop waits for, the engine takes a page, sees the count below
       SPILL_LOW and returns it, again and again.
     - No change at freeze. The loop makes no AXI traffic and moves no page
       twice. The control notes describe it. It is fixed in the metal-only
       ECO ``svu_lp_meco`` (DR-28 to DR-32), and kept in the other levels.
     - ``+test=latency +then=spill_low_idle`` on ``svu_lp_meco``
     - open, accepted; fixed in ``svu_lp_meco``

Speed grade at 1.0 GHz
----------------------

The plan of the faster grade ``svu_1g`` was reviewed against the budgets,
at mode changes and at the boundary with the parent. Each finding was
accepted, and the plan's section on the grade carries its fix.

.. list-table::
   :header-rows: 1
   :widths: 6 7 28 24 25 10

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - result
   * - DR-15
     - high
     - At 1.0 GHz the macros take about 65 mW and the logic about 83 mW, so
       the block's VSS drop reaches about 2.7% on the grid of 1.0. With the
       0.83% that 1.0 leaves to the parent the rail is at 3.55%, while a
       limit of 3% on the block alone still passes. The feed points and M9
       straps cannot move without moving the block in the parent.
     - The grade's limit is the share that 1.0 takes, 2.17% (VSS binds),
       and VDD is held to its 1.31% share by the project's own reading. The
       drop is recovered with the M5 to M8 grid and the macro places,
       starting beside the spill staging macro.
     - sign-off ``ir`` of ``svu_1g``, and ``make ir-share-1g`` on the same
       run (its bad case is the first run, on the grid of 1.0)
     - passes: VSS 1.65%, VDD 1.03% (``runs/grade_03.rst``)
   * - DR-16
     - high
     - One RTL for every level would rebuild ``svu`` from a changed RTL, so
       that ``svu_eco``'s frozen start moves, the released change list no
       longer describes what make builds, and the internal-state checks
       that bind into ``svu_pipe`` and ``svu_spill`` break.
     - ``svu`` and ``svu_eco`` stay on the frozen RTL. A grade RTL change is
       a patch applied to a copy for ``svu_1g`` alone, with its own design
       description and the matching internal-check change in one patch.
     - the ``record`` check of ``svu`` and ``svu_eco`` in ``make signoff``
     - both levels pass with every recorded figure equal
       (``runs/signoff_06.rst``); the grade needed no RTL change
   * - DR-17
     - medium
     - The starting point named three short parts. Scaled per part from
       the ECO record, seven are short (spilled-depth write -152,
       allocator -139, spill engine -135, translation -107, table landing
       into stage C -93, pipe logic -78, forwarding -69 ps), and the worst
       port path is left with about +30 ps.
     - The plan's table is restated per part, and the means cover all seven.
     - ``make placed-parts-1g``: placed timing per part at SS
     - one part short at placement, -24.6 ps; every part met after
       routing (``runs/grade_03.rst``)
   * - DR-18
     - medium
     - With ``clk_axi`` and ``clk_core`` both at 1.0 ns from fixed phases,
       every crossing run sees one phase relation, and a core reset of 64
       cycles is 64 ns, below the 80 ns minimum.
     - A bench of the grade's own drifts the AXI phase (``clk_axi`` at
       1.004 ns) and applies each reset at its minimum in ns, alone and
       together.
     - ``make grade-bench`` and ``make grade-bench-4state``
       (``tb/svu_1g_tb.sv``)
     - 10 of 10 runs pass in two and in four states, the fault case fails
       its 8 runs in each (``runs/release_1_1.rst``, ``doc/test_plan.rst``)
   * - DR-19
     - low
     - Four bounds of the common constraints that stand for one core period
       are written as 1,250 ps, so at 1.0 GHz they would allow 1.25 periods
       and no limit catches it. The outline goal alone would pass a rotated
       die or moved pins.
     - The bounds follow from the core period. ``svu_1g`` holds its pins,
       pin order and outline against ``svu``'s routed layout.
     - sign-off ``sdc`` and ``frozen`` of ``svu_1g``
     - passes (``runs/grade_03.rst``)

The review found the grade's period and uncertainty, its port percentages by
clock and mode, the shift entries, and the macro power scaled by 1.25 sound.


Derivative with 16 page banks
-----------------------------

The plan of the derivative ``svu_b16`` was reviewed for its supply, its
outline, a possible RTL patch and its effect on the released levels. Each
finding was accepted, and the plan's section on the derivative carries its
fix.

.. list-table::
   :header-rows: 1
   :widths: 6 7 28 24 25 10

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - result
   * - DR-20
     - medium
     - ``svu_1g`` is held to the share of 3% that ``svu`` takes (VSS
       2.17%), so that its parent keeps 0.83%. ``svu_b16`` held to 3% could
       pass at 2.9% and, under a parent that kept only 0.83%, reach 3.7% at
       the cells.
     - The limit stays at 3% per rail, since the derivative goes into a new
       part whose parent grid is sized for it. The integration notes give
       its drop per rail and what that leaves to the parent.
     - sign-off ``ir`` of ``svu_b16``; ``doc/integration.rst``,
       *Derivative svu_b16*
     - VDD 1.73%, VSS 1.50% (``runs/b16_02.rst``)
   * - DR-21
     - medium
     - The four added banks all go into the top arm, whose macro load rises
       from about 18 to 32 mW, and pipe 0's top pair stands beside the spill
       staging macro, the worst VSS point of ``svu``. Scaled by local load
       that point could reach 2.7 to 3.1%.
     - The drop is read with all 21 macros and the derivative's grid before
       closure, and the M5 to M8 grid or the macro places change first
       where the top arm raises it.
     - IR reading of the derivative's first layout at the fixed outline
       (``--only power,ir``)
     - passes, top-arm banks under 5 mV, no change (``runs/b16_02.rst``).
       The sign-off command reads drop only from routed wires, so the
       reading was made on the routed layout of the same placement.
   * - DR-22
     - medium
     - A crossbar stage added for the far banks only lets a top-arm pop at
       edge 0 and a middle-band pop of the same pipe at edge 1 reach the
       single Y register together, and one entry is lost.
     - An RTL patch that adds the spare crossbar stage adds it for every
       bank, so every pop takes 6 cycles and the credit loop of 8 cycles (10
       with a late receiver) stays within 12 credits.
     - the locked bench's ``latency`` and ``disjoint`` runs on any such
       patch, with a review row for it
     - no patch was needed, since no part was short at placement
       (``runs/b16_02.rst``). The bench passes on the unpatched derivative
       with a pop latency of 5 cycles.
   * - DR-23
     - low
     - The outline can only be sized from a routed area once an outline
       exists, and a box of 336 by 168 um had been read as 51.1% of its L.
     - The outline is fixed once from the first routed layout at 52%, as
       for ``svu``, and joins the locked limits before closure.
     - ``make check-floorplan-b16`` (utilization); the die goals of
       ``signoff/svu_b16.toml``
     - 52.9% at 334.8 by 167.4 um, so fixed at 340.2 by 170.1 um, 51.3%
       routed (``runs/b16_01.rst``, ``runs/b16_02.rst``). The outline
       joined the locked limits as a die-area goal, which passed in the
       release run of af705f6 (``runs/release_1_2.rst``).
   * - DR-24
     - low
     - If the shared floorplan, pin or grid scripts change in place for the
       derivative, ``svu``'s rebuilt database moves and ``svu_eco``, which
       starts from it, no longer reproduces.
     - The derivative's settings are make variables of its own
       (``B16_HEIGHT``, ``B16_PDN``) or options whose defaults keep the
       released layouts. The flow of the grade became a make function whose
       command line for ``svu_1g`` is unchanged (compared with ``make -n``).
     - record check of ``svu``, ``svu_eco`` and ``svu_1g`` in ``make
       signoff``
     - passes, and their final DEFs equal those of release 1.1
       (``runs/b16_04.rst``, and again ``runs/release_1_2.rst``)

The review found the macro count and area, the band heights, the top arm's
width, the pins per edge, the wire lengths to pipe 3's top pair and to a
borrowed page, the pop latency and credit loop, the 512-bit bitmap, the
macro power and the clocks, crossings, resets and modes at 800 MHz sound.


Low-power revision
------------------

The plan of the low-power revision ``svu_lp`` was reviewed for the drive of
the macro clock gates, the hold margin at the macros and the enables of the
register gates. Each finding was accepted, and the plan's section on the
revision carries its fix.

.. list-table::
   :header-rows: 1
   :widths: 6 7 28 24 25 10

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - result
   * - DR-25
     - high
     - ``svu_clock_gate`` is an ICGx1, and the flow may not resize ICG
       cells. Into a 25 fF macro clock pin it gives 191 ps of slew at TT,
       against the 60 ps clock-pin limit, and puts the macro clocks about
       105 ps later at SS than the released BUFx6f, so hold into the spill
       staging macro would fall to about -42 ps at FF before repair.
     - Each macro clock pin has its own ``svu_macro_clock_gate``, a wrapper
       on an ICGx5, which takes the place of the released buffer beside the
       macro's clock pin (``rtl/svu_lp.patch``, ``flow/cts_hook.tcl``).
     - sign-off ``clocks``, ``electrical`` and ``slack`` of ``svu_lp`` at
       SS and FF; ``make macro-clock-arrivals``
     - clock-pin slew 51.5 ps at TT, setup +108.7 ps, hold +5.3 ps at FF
       (``runs/lp_04.rst``); arrivals in ``doc/integration.rst``
   * - DR-26
     - medium
     - ``flow/cts_hook.tcl`` uses one list of macro clock pins both to hang
       them on the register tree and to set the 18 ps hold uncertainty. If
       the gates' clock pins replaced the macro pins in it, the macro data
       pins would be repaired with 8 ps.
     - The clock step finds the gates that drive macro clock pins and keeps
       them in a list of their own. The 18 ps stays on the macro clock pins.
     - ``make macro-hold`` on the sign-off run at FF
     - worst of 1,358 macro inputs +14.8 ps, against +4.3 ps in ``svu``
       (``runs/lp_04.rst``)
   * - DR-27
     - medium
     - A gate on "stage registers by their valid" would leave
       ``rsp_empty`` at 1 after a pop of an empty stack, and one on the AXI
       beat counter by its write state would drop its clear on an AXI reset
       alone, so a reissued fill would write the wrong half of a page.
     - Each register gate's enable is its group's whole load condition. The
       four gated groups (translation queues, skid and second request
       registers, crossing FIFO entries) have no reset and no flag loaded
       every cycle; ``rsp_empty`` and the AXI counters are not gated.
     - locked bench on ``svu_lp`` (its interface checks and
       ``+test=reset_axi``); ``make internal-checks-lp``
     - 17 of 17 bench items; 4 runs passed and 4 faults caught
       (``runs/lp_02.rst``, ``runs/lp_04.rst``)

The review found sound the macro clock power of 48.42 mW, the bank clocks
at about 6.7 mW after gating, the idle staging macros on the workload, the
goal of 85 mW against an estimate of 73.6 to 77.6 mW, the workload of
``svu``, the IR share on the same grid, the read data used only in the
cycle after each access, the staging enables in their own clocks, the
macro clocks in reset and in shift, and the gate enables' setup and hold.

Spare cells and the metal-only ECO
----------------------------------

The plan of the spare cells in ``svu_lp`` and of the metal-only ECO
``svu_lp_meco``, which fixes the loop of row 7 of the third review, was
reviewed for the reach of the directed test, the polarity of the edited
flop, the routing of the changed nets, the spare mix and the rare case that
the fix leaves. Each finding was accepted, and the plan's section on the ECO
carries its fix.

.. list-table::
   :header-rows: 1
   :widths: 6 7 28 24 25 10

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - result
   * - DR-28
     - high
     - The directed test as planned cannot reach its state. Above SPILL_LOW
       the context is filled on both levels, below it spilling runs to
       SPILL_HIGH, a SPILL_LOW write is clamped to SPILL_HIGH, and a spare
       page held by the context lands the count at SPILL_LOW + 1.
     - The test brings the context to three pages with no spare held,
       writes SPILL_HIGH eight pages above the target count plus the spare
       that the crossing leaves, then SPILL_LOW, reads both and the free
       count back, and only then makes the last crossing. The window opens
       with the count at SPILL_LOW, the context's pages in memory and 16
       contexts at five pages on chip.
     - ``+then=spill_low_idle`` in the latency run of ``svu_lp_meco``'s
       bench; ``make bench-meco-base``, ``bench-meco-netlist-base`` and
       ``bench-meco-netlist``
     - fails on ``svu_lp``'s RTL and netlist with a spill write on AXI,
       passes on ``svu_lp_meco`` with none in 2,000 cycles
       (``runs/meco_01.rst``)
   * - DR-29
     - medium
     - The kit's flops have only QN, so the D pin of ``fill_page_request``
       may carry the complement of the request, and an AND there would
       raise the request at SPILL_LOW with no candidate.
     - ``eco/meco_edit.tcl`` reads the polarity of every flop it uses from
       its D pin under reset (case analysis at the reset synchronizers):
       both D pins carry the true value, so the term is ANDed in. The
       edited netlist is proved equal to the resynthesized patched RTL
       before routing.
     - ``make meco-edit-equiv``; sign-off ``equiv`` and ``rtl`` of
       ``svu_lp_meco``; ``make equiv-meco``
     - equivalent before routing (``runs/meco_01.rst``)
   * - DR-30
     - medium
     - A plain incremental route also rewires untouched neighbours and
       clock trunks, and most layers from M1 to M7 would change.
     - The changed nets are routed in a scratch session with every other
       net held as special wiring, and spliced back. New and rerouted nets
       go on M2 to M4; a tapped net only gains a branch and keeps its wires.
       The one tapped net with an M5 jog is extended in a second pass with
       keep-outs on M5. ``[frozen] layers`` holds V4 to Pad.
     - sign-off ``frozen`` of ``svu_lp_meco``; ``make meco-change-list``;
       ``make meco-edit-hold``
     - layers changed M1, V1, M2, V2, M3, V3 and M4 only; no untouched net
       moved (``runs/meco_01.rst``)
   * - DR-31
     - medium
     - The mix cannot build the term as counted (no AND2x1 or OR2x1), and
       the risk lies in the load on ``free_count``, ``cfg_spill_low`` and
       the waiting net, which also feed the worst setup path.
     - Groups hold two XNOR2x1, NAND3x1, NOR3x1, AND4x1, AND2x2, OR2x2 and
       an SDFHx1. The slack behind every tapped net is read from
       ``svu_lp``'s sign-off; a tap under 50 ps would be isolated with the
       group's BUFx4f.
     - ``make check-spares-lp``; ``make meco-tap-slack``; sign-off
       ``slack`` of ``svu_lp_meco`` at SS
     - 65 groups, 1,300 spare cells; worst setup behind a tap +91.1 ps, so
       no tap is isolated (``runs/lp_05.rst``, ``runs/meco_01.rst``)
   * - DR-32
     - low
     - The request and the grant of a fill's page are registered, so a
       prefetch taking a page in the cycle of the request's compare or in
       the grant cycle can land the count at SPILL_LOW - 1 together with a
       background fill's page and start one spilling episode. A SPILL_LOW
       write between request and grant does the same.
     - No change in the ECO: closing it needs the picks of those two cycles
       in the compare, which is not a metal-only change. The free count
       holds every pick of earlier cycles, which confines the case to those
       two cycles. The control notes of ``svu_lp_meco`` describe it.
     - none
     - open, accepted

One more case was found while the ECO was built. With the plan's term, a
background fill at SPILL_LOW 0 with no page free no longer asks for a page,
so no spilling starts for it. The locked ``+test=directed`` relies on that
spilling to reach its "push waits with thresholds 0/0" case, and fails. The
specification lets a fill start while the free count is at least SPILL_LOW,
which always holds at 0, and the loop cannot occur there because the count
cannot fall below 0. So the term also lets the request through at a
SPILL_LOW of 0, and every locked run passes on ``svu_lp_meco``.

The review found sound the term at SPILL_LOW + 1, at SPILL_LOW, at SPILL_LOW
equal to SPILL_HIGH, with a waiting fill, with a page held or a grant in
flight and with SPILL_LOW lowered in the loop; no starvation, no new flop,
and a spare budget of about 1% of the cells.

Defects found after release 1.3
-------------------------------

Six defects were found against the rules of the interface and the plan
after release 1.3. Each case below was mended at its cause, or for the
staging-slot part of case 3 the interface's bound was restated, and each
has a rules test (*Test plan*, section *Rules bench*) or a check (*Own
checks*) that fails on the RTL before its mend. The rules tests run on the RTL of ``svu``, ``svu_b16``, ``svu_lp``
and ``svu_lp_meco``.

.. list-table::
   :header-rows: 1
   :widths: 6 7 28 24 25 10

   * - case
     - severity
     - failing case
     - fix
     - covered by
     - result
   * - 1
     - medium
     - With both thresholds written one page above a settled free count F,
       two write bursts go out and FREE_PAGES reads F + 2. A completed
       spill left the spills in flight at once but reached the free count
       three cycles later, so the compare with SPILL_HIGH was a page short.
     - The free count holds every page freed or taken in earlier cycles
       and the page that the spill engine frees in the same cycle, from
       values registered ahead for each number of picks. Every compare
       with a threshold reads it.
     - rules test ``spill_high``
     - passes
   * - 2
     - medium
     - Pipes pop empty stacks or other pipes' contexts in every cycle, and
       ``rst_core_n`` falls inside a ``clk_core`` cycle. Until the next
       edge ``rsp_valid`` is 0 while ``rsp_empty`` or ``rsp_error`` is
       still 1, since only ``rsp_valid`` was gated with the reset.
     - ``rsp_empty`` and ``rsp_error`` are gated with the reset like
       ``rsp_valid``.
     - rules test ``rsp_reset`` (the reset falling at 16 phases of a cycle)
     - passes
   * - 3
     - medium
     - A pop reaches the page of a fill that started as a background fill,
       behind seven other background fills at the bank copy, while the
       other pipes use the fill's bank. The copy served the staging slots round robin
       at up to 138 cycles a page, and the pop was answered after 1,008
       cycles. With all eight fill staging slots held by background fills,
       the waiting fill cannot start until one of them lands.
     - A fill slot is marked when a pop waits for its page, however the
       fill started. Marked slots go first at the bank copy and the
       landing, spill copies go ahead of background fills while the
       waiting fill has no page, and a waiting fill is offered ahead of the
       own spill. The interface bound follows from this arbitration. No
       slot is kept back for a waiting fill and none can be taken over,
       since the AXI ID is the slot, so while background fills hold all
       eight the bound includes the wait until the first of them has
       landed.
     - rules tests ``fill_wait_copy`` and ``fill_wait_slots``
     - both pass (``fill_wait_copy`` 184 cycles; ``fill_wait_slots`` 1,038
       cycles against a bound of 1,326)
   * - 4
     - medium
     - A victim chosen at four pages, or a context whose own spill was
       chosen at seven, is popped to three while its spill waits for the
       write address channel. Its page is written, the context is left
       with two pages on chip at a free count at or above SPILL_LOW, and
       the page is read straight back, so it crosses the port twice with
       the pipes idle.
     - A spill chosen at four or more pages, by choice 2 or 4, is checked
       again until it takes effect. Before its burst the spill is
       cancelled and skips its bank copy. After the burst its clear is
       held until the context has four pages again, a page is needed or
       every spill slot is in use. The interface states when the page
       counts are taken.
     - rules tests ``victim_shrink`` and ``own_shrink``
     - passes
   * - 5
     - high
     - A lone reset falls inside the setup and hold window of an edge at
       which a crossing FIFO is pushed. The asynchronous clears of its write
       pointer and ready race through the entry decode, an entry captures a
       mixed command, and the AXI side issues a 64-byte write to an address
       of mixed bits, possibly in memory that other agents own. The register
       access and handshake, the hold of ``reg_ack`` and the AXI read
       steering had the same pattern.
     - Each of these flops sees its reset through a register of its own
       clock: the FIFO ends, the register access and hold, the AXI channel
       logic and read steering, the context gates and the bank side. The
       port outputs still close at once. Asynchronously cleared flops go
       from 67 to 15 at 12 banks.
     - ``make check-reset-domains`` on the four RTL sets and
       ``make check-reset-domains-bad``. Simulation cannot show the case
     - 12 sites on each set before, none after
   * - 6
     - medium
     - A spill of case 4 whose clear is held still counted as a spill in
       flight. With a held slot the unit stopped spilling one page short
       of SPILL_HIGH, so an idle unit stayed below SPILL_LOW with spare
       pages and contexts of four or more pages on chip.
     - A held slot is left out of the spills in flight until its hold
       ends. The interface states that its page, once freed, can take the
       free count past SPILL_HIGH.
     - rules test ``held_spill_idle`` (an own spill, a victim, and a
       spill of another context while an own spill is held)
     - passes

