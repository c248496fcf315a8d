Test plan
=========

The unit is verified by one self-checking testbench, ``svu_tb``, which drives
every port of ``svu`` and judges only what it sees there. It is written from
the *Interface of the stack virtualization unit* and not from the RTL. The
design stands once as ``dut`` with its default bank count. The bench has no
DPI, writes no file and never looks inside ``dut``.

The bench cannot set ``NUM_BANKS``, so every run reads CONFIG first, right
after its first reset, and fails unless the register holds 12 to 16 banks and
32 pages a bank. All sizes that the runs use follow from it:

.. list-table::
   :header-rows: 1

   * - figure
     - rule
     - 16 banks
     - 12 banks
   * - pages
     - 32 per bank
     - 512
     - 384
   * - SPILL_HIGH clamp and FREE_PAGES at rest
     - pages less 8
     - 504
     - 376
   * - home banks of pipe ``p``
     - ``floor(p * banks / 4)`` up to the next pipe's first bank
     - 4 per pipe
     - 3 per pipe
   * - home depth
     - deepest whole page at which 32 contexts stay on home pages beside the
       two prefetched pages
     - 24 entries
     - 16 entries

The bench passes at 16 and at 12 banks. The 12-bank runs were made on a copy
whose only change is the default of ``NUM_BANKS``.

Testbench
---------

.. list-table::
   :header-rows: 1

   * - part
     - file
     - role
   * - ``svu_tb``
     - ``tb/svu_tb.sv``
     - clocks, resets, pipe drivers with credit return, monitors and port
       checks, register port driver and register model, run summary
   * - test programs
     - ``tb/svu_tb_tests.sv``
     - one task per run, included in ``svu_tb``
   * - ``svu_model``
     - ``tb/svu_model.sv``
     - reference model of the 128 stacks, the expected responses of each pipe
       and the entries lost by failed fills
   * - ``svu_axi_memory``
     - ``tb/svu_axi_memory.sv``
     - memory behind the AXI4 master, with the AXI rule checks

The three clocks run at their periods (``clk_core`` 1.25 ns, ``clk_axi``
1.0 ns, ``clk_reg`` 10 ns) from first edges at 0.31, 0.137 and 3.71 ns, so no
two edges ever coincide. The core period is taken from ``+period_ns``. Each
run starts with all three resets asserted for at least 64 core cycles. No
port is judged before its reset has acted for two edges of its clock, so a
gate-level run from a random start state is judged only after the reset.
Every bench variable has a start value. After the first reset, and after
every later core reset, each of the 128 contexts is popped once, which must
find its stack empty (DR-9).

Random numbers come from separate streams for the test program and for each
pipe's generator, driver and credit return, so the stimulus of a pipe does
not depend on the order in which a simulator runs the processes.

Pipe drivers
~~~~~~~~~~~~

Each pipe has a queue of requests that the test program fills. The driver
offers the head of the queue and holds it, unchanged, until it is accepted.
A request offered during a core reset stays offered, so it is accepted at the
first edge after the release at which ``req_ready`` is high. Test programs
keep up to four requests queued, so a pipe can offer a request in every
cycle. Pushes carry unique entries (context, a sequence number per context
and random bits, with bit 56 clear), so every popped entry names its push.

The receiver takes every response and returns its credit at the next edge or
at the one after, as each run chooses. Credits owed when a core reset falls
are dropped.

Reference model
~~~~~~~~~~~~~~~

The model applies each accepted request to the stack of its context, in the
acceptance order of its pipe, following the outcome table of the
*Interface*, section *Traversal requests*. Each pop adds the expected
response to its pipe's queue, and each response is compared with the oldest
one for ``rsp_ctx``, ``rsp_empty``, ``rsp_error`` and ``rsp_entry``. A core
reset empties the stacks and the queues.

A failed fill of logical page ``k`` marks every entry below position
``8k + 8`` of its context as lost, which is the watermark rule of the
*Interface*, section *Lost entries*. Pops that were accepted before the fill
landed and wait for it still count the entries they return as present, and
requests accepted after the first such pop count as later. A lost entry must
be answered with ``rsp_error`` 1 and any other entry with its value and
``rsp_error`` 0. The page address of the failed burst gives the context and
page, so the bases must be set before a run spills.

AXI memory
~~~~~~~~~~

The memory keeps every beat written with OKAY. Reads return what the last
OKAY write of the page left, and a page never written reads as random data
with bit 56 set, which no pushed entry has. Its settings per run:

* AWREADY, WREADY and ARREADY high with a given probability each cycle;
* a write response or read burst is due after a random delay;
* any due burst may be answered next, the oldest of each ID first, and read
  beats of different IDs may interleave;
* a given share of write responses are SLVERR, which leaves memory unchanged,
  and a given share of read bursts carry SLVERR on at least the last beat with
  random data on every beat;
* a burst to one context can be made slow or failed on purpose;
* bursts taken while a hold is set are answered only when the test program
  releases them;
* during an AXI reset it can offer a write response and a last read beat
  with the IDs of the bursts that the reset abandoned, from the second to the
  20th reset edge, which the unit must not take.

The memory is reset with ``rst_axi_n`` and then forgets every burst issued
before it.

Checks
------

.. list-table::
   :header-rows: 1

   * - port
     - rule
   * - traversal
     - each response matches the model in order per pipe, no response without
       a free credit, no response for a pop never accepted, no unknown ready
       or response valid
   * - traversal
     - ``req_ready`` and ``rsp_valid`` low from the second edge of a core
       reset, ``req_ready`` high 8 edges after the release
   * - traversal
     - ``rsp_empty`` and ``rsp_error`` 0 at every edge at which ``rsp_valid``
       is 0, also during and right after each core reset
   * - AXI
     - a valid stays high with its payload stable until its ready, WLAST only
       on beat 4, AWLEN and ARLEN 3, addresses 64-byte aligned and inside a
       programmed spill region, at most 8 bursts and distinct IDs outstanding
       in each direction
   * - AXI
     - no second write to a page while one is outstanding, no read of a page
       with a write or read of it outstanding, no write with a read of the
       page outstanding
   * - AXI
     - AWVALID, WVALID, ARVALID, BREADY and RREADY low from the second edge of
       an AXI reset
   * - AXI, per page
     - a page is written again only after it came back by a fill, after a
       failed write, or after a pop came within two pages of it (which may
       cancel its spill), and it is read only after a write of it got OKAY
       since its last fill
   * - register
     - ``reg_ack`` rises only after ``reg_req``, falls only after ``reg_req``
       falls, each within 6 register edges (8 after a core reset that
       overlapped the access), ``reg_rdata`` stable while ``reg_ack`` is high,
       ``reg_ack`` low during a register reset and unchanged during a core
       reset
   * - register
     - every read matches the register model (see below)
   * - liveness
     - each pop answered within 6,000 core cycles and each offered request
       accepted within 6,000 cycles, while credits come back
   * - run
     - a watchdog per run ends a run that exceeds its cycle budget with
       BENCH FAIL

The register model holds SPILL_BASE, SPILL_LOW and SPILL_HIGH with the
clamps of the *Interface*, section *Register map*. A write cut short by a
register reset leaves either the old or the new value. STATUS bits are judged
set when their event came 40 ns before the read request and after the last
clearing write, judged clear when no event came within 40 ns before the
clearing write, and left open otherwise. SPILL_COUNT and FILL_COUNT lie
between the bursts completed 40 ns before the read and all completed bursts
since the last core reset, and at rest they equal the completed bursts. In
runs with a core reset the lower bound at rest counts only bursts issued
200 ns after the release, because bursts issued before it complete after it
and are not counted. FREE_PAGES reads the page count less 8 after a reset,
and at rest with every stack empty it lies between that figure less the
contexts that held entries (each may keep a spare page) and that figure.

Every run ends with a summary line and BENCH PASS or BENCH FAIL, and each
failure prints one ``ERROR`` line with the time, the core cycle, the port and
what was expected and seen.

Runs
----

Each run is one plusargs entry of the bench in ``design.json``, twelve in
all, which is as many as the sign-off check takes.

.. list-table::
   :header-rows: 1
   :widths: 14 50 20

   * - run
     - what it does and checks
     - covers
   * - ``+test=workload``
     - Pipes 1 and 3 fill their home groups exactly, so their later pages are
       borrowed from the next groups, the home groups of pipes 2 and 0 (the
       search wraps round). Each of these owners
       then takes all of its group but eight pages, in one sequence that
       gives its even contexts two pages each, spread evenly over the
       sequence, and its odd contexts the rest. The odd contexts are popped
       empty, and the borrower's pages fill the holes they leave. Random
       pushes and pops then run on the even contexts of the owners and on the
       borrowed pages of every borrower context, and 3,000 cycles in the
       middle of that traffic are measured. Credits come back at the next
       edge, and no AXI burst may appear. Prints ``ops_per_cycle``, which
       must be at least 3.0, ``borrowed_op_share``, which must be at least
       0.25, and ``workload_stall_share``, which must be above zero. The run
       is also the power workload.
     - throughput requirement
   * - ``+test=disjoint``
     - Every context grows to the home depth. Then one stream per
       pipe: pops only down to 8 entries, then 16 rounds across the boundary
       at 8 entries, with each credit returned two cycles after its response.
       Prints ``disjoint_ops_per_cycle``, and fails if any pipe was held in
       the window. Then 100 more rounds across the
       boundary, after which FREE_PAGES must not have fallen by more than one
       page per context.
     - DR-4, DR-5, DR-14
   * - ``+test=latency``
     - Eight contexts per pipe at 20 entries, then 400 requests per pipe at
       40% of cycles, 70% pops, each context visited once in ten requests, so
       no pop waits for a credit, a bank or a second page. Prints
       ``pop_latency_cycles``, the largest latency counted as the
       *Interface*, section *Latency*, defines it, which must be at most 7.
     - latency requirement
   * - ``+test=spill +seed=1``, ``+test=spill +seed=2``
     - Four deep contexts per pipe (700 requests at 85% pushes, then 600 at
       20%, up to 200 entries) and 28 shallow ones (up to 28 entries), in
       three phases with thresholds at 0 and the clamp, both at the clamp,
       and both at 0,
       then every stack popped empty. The memory
       takes 70% of addresses and data, answers after up to 30 (seed 1) or 60
       (seed 2) cycles, fails 3% (seed 1) or 6% (seed 2) of responses on each
       channel, and interleaves read beats in seed 2. At the end the port must
       stay quiet for 1,500 cycles and the counters must match the memory.
     - DR-3, DR-8, DR-10, review cases 2 and 4
   * - ``+test=reset_core``
     - Traffic with spills and fills, 24 core resets of exactly 64 cycles,
       each asserted 0.05 to 4.25 ns after an AW, B, R-last or W-last
       handshake (eight points 0.6 ns apart for each kind). A register read
       issued during each reset must wait and then return the reset value.
       Context 31 of each pipe holds 40 entries and is left idle, and after
       each reset it must pop empty. Requests held through the reset are
       accepted once ``req_ready`` rises after it.
     - DR-6, DR-9
   * - ``+test=reset_axi``
     - First, contexts 9 and 10 reach seven pages and the write responses of
       their own spills are held back. Pops take context 9 into its oldest
       page, which cancels its spill, and an AXI reset then abandons both
       writes. Context 9 must see no new write and context 10 must see its
       spill issued again. Next, two contexts of each pipe spill page 0 and
       pop to 16 entries with every read held, so eight fills take all
       staging slots, and an AXI reset abandons them. After it each of the
       eight pages must be read exactly once more within 3,000 AXI cycles,
       and every entry pops back. The first fill issued after the reset waits
       for no other, so a second pass answers the held read with that ID
       first and lets context 22 take its slot before the reset. Then
       traffic with spills and fills and 28 AXI
       resets of exactly 32 ns. Half are asserted 0.05 to 2.75 ns after an
       AW, B, R-last or W-last handshake, the other half 50 ps before a core
       edge. Every stack is then popped empty, so no entry may be lost, and
       the port must go quiet.
     - DR-6, review case 3
   * - ``+test=reset_reg``
     - Pipe traffic without spills and random register accesses, with 18
       register resets of exactly 80 ns swept in 2.9 ns steps from the rise of
       ``reg_req``. An access starts in the first register cycle after each
       release, and the registers must keep their contents.
     - DR-6
   * - ``+test=reset_all``
     - Traffic with spills and fills, then 10 rounds of all three resets,
       each at its minimum length: together at the same instant in every
       third round, and starting at random points within 60 ns of each other
       in the others, with a second AXI reset in some. Each round checks the
       registers' reset values and FREE_PAGES.
     - DR-6, DR-9
   * - ``+test=registers``
     - Reset values of all 64 addresses, SPILL_BASE masking, 24 random
       threshold writes with their clamps, writes to read-only and unmapped
       addresses, WRONG_PIPE set and cleared by writing 1, SPILL_ERROR and
       FILL_ERROR from one failed write and one failed read, counters at rest,
       reads during spilling traffic, thresholds lowered during spilling (the
       port must go quiet) and raised with idle pipes (spilling must start).
     - register map
   * - ``+test=directed``
     - Review case 5, the waits with no page free and the starved fill alone
       on the unit, then overflow at 8,192 entries (STATUS.OVERFLOW, the
       8,193rd push dropped), empty pops, wrong-pipe pushes and pops on
       every pipe, one sequence per finding below, fills at two pages on
       chip for every context and deep refills on pipes 0, 1 and 3. The
       overflow alone takes about 50,000 cycles, since a context has one own
       spill in flight at a time, so the other sequences run beside it on
       other pipes, after DR-4. Prints the spill counts of the waits and the
       wait of the starved fill as figures.
     - DR-1, DR-2, DR-4, DR-7, DR-10, review cases 1, 2, 4, 5, 6, third
       review cases 1, 2, 3 and 5
   * - ``+test=counterexamples``
     - The five model-check counterexamples that no other run forces, one
       after the other, with SPILL_LOW and SPILL_HIGH at 0 (see below). Each
       case holds a response at the memory so that its condition occurs,
       checks that it did and prints a count of it as a figure, then checks
       the outcome that the *Interface* gives.
     - model-check counterexamples

The directed sequences of ``+test=directed``:

* Wrong pipe: each pipe takes a wrong-pipe push and pop whose context has
  the local index of a context of that pipe holding three entries, which
  then pop back unchanged.
* DR-1: one context pushed to 130 entries with SPILL_LOW 0, which needs at
  least 8 own spills, then popped empty.
* DR-2: a context at 17 entries popped to 12 (a second-page refill starts),
  pushed once, popped across the boundary, pushed back across it, popped
  again, then 1,500 back-to-back random requests on that context and 1,500
  on it and one more.
* DR-4: eight contexts at 8 entries make 2,400 boundary crossings alone on
  the unit, and FREE_PAGES may fall by at most one spare page per context.
* DR-7: the overflow sequence above, then 40 pops, which refill second pages
  at logical page indices above 1,000.
* DR-10: context 19 reaches seven pages while the other contexts of pipe 0
  fill its home group. The write of its own spill is held 500 AXI cycles,
  pops reach the page (which cancels the spill), and after the late OKAY
  other contexts take new pages, so a page freed by a cancelled spill would
  be overwritten before context 19 pops it. Then context 36 is spilled, cut
  back and pushed to seven pages again while its first write is outstanding,
  so its oldest page becomes an own victim a second time. The memory reorders
  across IDs.
* Review case 1: a fill held 500 AXI cycles while 60 pushes hit the same
  context.
* Review case 2: the first own spill of a context fails while free pages are
  above SPILL_LOW, and the context grows to 100 entries.
* Review case 4: a failed fill, the page spilled again by pushes and filled
  again, and every entry below the watermark popped with ``rsp_error``.
* Review case 5 and third review, case 5: every context grows to the same
  depth, the page count over 128 pages (three at 12 banks), so the contexts
  take every page. Context 31 of each pipe stays two pages short until the
  others are grown and then takes the two pages of its pipe's prefetch
  queue, so no pipe waits on the way. At 12 banks FREE_PAGES must then read
  0 with no spill so far, which leaves every context with three pages on
  chip and the prefetch queues empty. Then context 31 of each pipe is
  pushed once more, all four at once. These pushes need pages beyond the
  page count, so at least four spills must get OKAY within 20,000 cycles,
  every request must be accepted, the port must go quiet with the pipes
  idle, and every stack pops back. The OKAY spills of the other contexts
  after the pushes, which are three-page victims, are printed as
  ``four_push_spills_L_H`` for SPILL_LOW ``L`` and SPILL_HIGH ``H``. This
  runs at four threshold settings: both at the clamp, 32 and 64, 1 and 64,
  and 0 and 0. At 16 banks every context holds four pages, so ordinary
  four-page victims exist and the three-page victim of the case is not
  needed. The sequence then tests only spilling with no page free.
* Waits with no page free (third review, cases 1 and 2), at 12 banks only:
  with both thresholds at the clamp, context 0 grows to five pages, is
  spilled down to three and pops to 24 entries, which leaves page 2 alone on
  chip and pages 0 and 1 in memory. The other contexts of pipe 0 and
  contexts 0 to 30 of the other pipes grow to three pages and context 31 of
  pipes 1 to 3 to one page, so the pages owned and the eight prefetched
  ones take every page and FREE_PAGES must read 0. Then:

  * with SPILL_LOW 32 and SPILL_HIGH 64, pipe 0 pops context 0 across its
    boundary into page 1, and with both at 0 on into page 0. FREE_PAGES
    must read 0 before the pops, and when the pop of the last entry on chip
    is taken the page below must be in memory with no read of it since. The
    fill then waits for a page that only a three-page victim can give. Each
    pop must return its entry, and the page must be read exactly once;
  * with both at 0, context 0 and context 31 of pipes 1 to 3 grow to three
    pages, which takes the eight prefetched pages and leaves every context
    at three pages with the queues empty. Context 31 of pipe 0 is pushed
    into a fourth page and popped back. At least one spill must get OKAY
    before that pop is answered, and the count is printed as
    ``waiting_push_spills``.
* Starved fill (third review, case 3), at both bank counts: the state of the
  waits with no page free is built again, and pipes 1 to 3 then push
  without pause in runs of eight, so each run opens a new page. At 16 banks
  these pushes first take the pages left free. Once FREE_PAGES reads 0 the
  thresholds go to 32 and 64, FREE_PAGES must still read 0, and pipe 0 pops
  context 0 down through position 15, so the pop of position 16 crosses
  into page 1 in memory. Every page that spilling frees is then wanted by a
  pushing pipe and by the fill. The pushes go on until the pops are answered
  or for three times ``fill_wait_bound`` after the crossing pop was taken.
  The longest latency of these pops is printed as
  ``starved_fill_wait_cycles`` and must not exceed ``fill_wait_bound``, a
  bench parameter of 2,000 core cycles until the *Interface* gives the
  bound. The case is not reached, and fails, unless page 1 is in memory
  with no read of it when the crossing pop is taken, a FREE_PAGES read
  started at that moment returns 0, and the pushing pipes offer a push in
  every cycle of the wait and are held in some. Page 1 must be read exactly
  once.
* Review case 6: SPILL_LOW at the clamp (spares are reclaimed) while pipes
  0, 1 and 3 cross boundaries on borrowed pages and spills compete for the
  banks. This raises the chance of the case but cannot force it from the
  ports.
* Fills at two pages on chip: with both thresholds at 0, eight contexts of a
  pipe at a time grow to 50 entries, which spills page 0 on its own, and
  after its OKAY pop to 16 entries, which leaves page 1 alone on chip. The
  read of page 0 must come within 2,000 cycles while these contexts take no
  requests, since no pop waits for it, and the entries then pop back. Pipe
  2 runs this before the overflow and the other pipes after review case 6,
  so every context is covered.
* Deep refills: one context on each of pipes 0, 1 and 3 grows to 2,080
  entries and pops 40, so second pages of logical index 254 to 257 come
  back from both tables, as the overflow's last pops do above index 1,000
  on pipe 2.

The cases of ``+test=counterexamples``, in their order in the run:

* Refill waits for the fill: context 40 spills page 0 at seven pages and
  pops to 16 entries, which starts the fill of page 0. Its read is held. The
  context pops to 12 entries, which asks for the refill of page 0 while the
  fill is in flight, and then on to empty. ``refill_wait_pops`` counts the
  pops that wait for the fill, which must be at least the 8 of page 0. No
  entry of page 0 may be answered before the last read beat of its fill.
* Fill staging held to the bank copy: 12 contexts, three on each pipe, spill
  page 0 and pop to 16 entries with every read held. Eight fills take the
  eight staging slots and four wait. While the pipes keep the banks busy on
  other contexts, one read is answered, and from then on every read one
  cycle after its address. Each waiting fill must get the slot that the
  fill before it has just left (``staging_reuse_fills``, 4), and every entry
  must pop back. The ports do not show when a bank copy ends. The run forces
  each waiting fill into a slot at the first moment the unit frees it, with
  its data at once, and prints how soon those data followed the data of the
  fill before. Whether they arrive before the earlier copy has ended depends
  on when the unit frees the slot.
* Free only after OKAY: the own spill of page 0 of context 84 and its retry
  both get SLVERR. FREE_PAGES must read the same after the first error as
  while the write was outstanding. Context 85 then takes four pages on the
  same pipe, and context 84 pops empty with its next write held, so page 0
  comes back from its bank. No read of page 0 may appear, because no write
  of it got OKAY. STATUS.SPILL_ERROR and the counters are read, and
  ``spill_errors_kept`` counts the errors.
* Core reset drains the AXI side: a fill of context 24 and the spill of
  page 0 of context 120 are held at the memory when a core reset of its
  minimum length falls. A register read and a pop on every pipe are offered
  during the reset. After it the pops find their stacks empty and FREE_PAGES
  reads the page count less 8, with both bursts still open. Every pipe then
  takes pages (24 contexts at 20 entries each), context 120 pushes into its
  ninth page, which needs page 0 spilled again, and one pop follows. The
  read is answered first, then the write. No burst may start before both
  are answered, that pop may be answered only after them, and page 0 must
  then be written exactly once more. All stacks pop back, and SPILL_COUNT and
  FILL_COUNT count only the bursts issued after the reset. The figure is
  ``drained_bursts``.
* AXI reset clears both ends: the spill of page 0 of context 58 and a fill
  of context 90 are held when an AXI reset of its minimum length falls, with
  traffic on every pipe and a register read during it. The memory offers a
  response to each abandoned burst during the reset. Pipe requests must be
  accepted during the reset, and after it the spill must be issued again
  and the fill read again, each exactly once, before every entry pops back.
  The figure ``abandoned_bursts_reissued`` counts the two. The interface
  forbids the fabric to answer an abandoned burst after the reset, so the
  other half of the counterexample is not driven.

Figures
-------

Throughput is counted from the first to the last acceptance of the window,
over the four pipes, while every pipe offers a request in every cycle.
``borrowed_op_share`` rests on the allocation rule of the *Interface*,
section *Throughput*: a pipe uses its home banks while its contexts own
fewer pages than its home banks hold less two. The bench cannot see which
bank a page is in.

``workload_stall_share`` is the share of pipe cycles in the window in which a
pipe offered a request, saw ``req_ready`` low, and another pipe had a request
accepted. In the workload nothing else holds a pipe (no spill, fill, table
miss or credit wait), so these cycles are the bank conflicts seen at the
ports. The order in which the unit searches a group for a free page is not
specified, so the workload does not rely on it: the owner's kept pages and
the holes that the borrower fills are spread over the whole allocation
sequence of the group.

.. list-table::
   :header-rows: 1

   * - figure
     - 16 banks
     - 12 banks
   * - ``ops_per_cycle``
     - 3.36
     - 3.10
   * - ``borrowed_op_share``
     - 0.49
     - 0.49
   * - ``workload_stall_share``
     - 0.16
     - 0.22
   * - ``disjoint_ops_per_cycle``
     - 4.00
     - 4.00
   * - ``pop_latency_cycles``
     - 5
     - 5

The workload puts half of all operations into two pairs of pipes that share
one group each (four banks at 16, three at 12), which is harder than the
random borrowing of the *Plan*, section *Banks and throughput* (3.63 and
3.51). At 12 banks the measured loss is also larger than one held cycle per
conflict of two requests on three banks would give (about 0.17 of pipe
cycles against 0.22 measured), so the margin above 3.0 is small there.

Pop latency is ``m - n - 1`` for a pop accepted at edge ``n`` whose
``rsp_valid`` is sampled high at edge ``m``. Only ``+test=latency`` prints it.

The spill counts of ``+test=directed`` are printed, not bounded, because the
*Interface* leaves the moments of spills free. Three-page victims are chosen
for as long as a wait lasts, and the first spill of a wait frees its page only
after a round trip through the fabric, so the counts depend on the latency of
the fabric. At 12 banks, with responses after 1 to 3 AXI cycles, we measured
these counts in Verilator and in the four-state simulator, whose order of
processes differs:

.. list-table::
   :header-rows: 1

   * - figure
     - Verilator
     - four states
   * - ``four_push_spills_376_376``
     - 14
     - 14
   * - ``four_push_spills_32_64``
     - 14
     - 14
   * - ``four_push_spills_1_64``
     - 10
     - 13
   * - ``four_push_spills_0_0``
     - 11
     - 9
   * - ``waiting_push_spills``
     - 5
     - 5

Each waiting fill took five three-page victims, which its case line prints.
Four OKAY spills of the pushing contexts followed the four pushes at every
setting.

The wait of the starved fill is bounded. We measured it with the same
fabric latency at 12 banks, and at 16 banks in Verilator on a copy with
that default. The RTL before the allocator change that gives a waiting fill
the first free page (commit 76edc49) fails the case in both simulators at
12 banks and in Verilator at 16 banks, because its pop is answered only
after the pushes stop.

.. list-table::
   :header-rows: 1

   * - ``starved_fill_wait_cycles``
     - Verilator
     - four states
     - Verilator, 16 banks
   * - current RTL
     - 87
     - 64
     - 98
   * - commit 76edc49
     - 6,187
     - 6,195
     - 6,213

In Verilator at 12 banks the pushing pipes took 4 pages during the wait on
the current RTL. Before the change they took 358 pages in the 6,000 cycles
of pushing, one page about every 17 cycles, and the fill none.

Model-check counterexamples
---------------------------

Each counterexample of the protocol models (*Protocol models*, section
*Counterexamples*) is listed here with the run that drives the same case.
Where the case is also a review row, the directed sequence of that row
serves. The five without a row of their own are driven by
``+test=counterexamples``, and the random traffic of the spill and reset
runs reaches them as well.

.. list-table::
   :header-rows: 1

   * - counterexample
     - run
   * - one transfer per context (DR-10)
     - ``+test=directed`` (DR-10 sequence), ``+test=spill``
   * - refill cancels the spill (DR-3)
     - ``+test=directed``, ``+test=spill``
   * - own spill (DR-1)
     - ``+test=directed`` (DR-1 sequence)
   * - own spill as a level (review case 2)
     - ``+test=directed``, ``+test=spill``
   * - fill reserves its slot (review case 1)
     - ``+test=directed``
   * - victim one page short (review case 5)
     - ``+test=directed`` at 12 banks
   * - victims above the fill limit (DR-8)
     - ``+test=spill`` (bursts per page bound)
   * - refill forwarded into stage C (DR-2)
     - ``+test=directed`` (DR-2 sequence)
   * - refill order against the slot clear (DR-3)
     - ``+test=directed``, ``+test=spill``
   * - spare reclaim waits for the grant (review case 6)
     - ``+test=directed`` (raised in likelihood, not forced)
   * - refill waits for the fill
     - ``+test=counterexamples``, ``+test=spill``
   * - fill staging held to the bank copy
     - ``+test=counterexamples`` (slot reuse forced, end of the bank copy not
       seen), ``+test=spill``
   * - free only after OKAY
     - ``+test=counterexamples``, ``+test=spill``
   * - core reset drains the AXI side
     - ``+test=counterexamples``, ``+test=reset_core``
   * - AXI reset clears both ends
     - ``+test=counterexamples`` (the unit's side), ``+test=reset_axi``

Limits of the bench
-------------------

* A receiver that returns each credit within two cycles never runs the pipe
  out of its 12 credits, so a credit counter that starts too high cannot be
  seen at the ports.
* The moments of spills and fills are free, so the bench checks their data,
  order and count, not their timing. The one bound it sets is for a fill
  that the rules call for while both thresholds are 0 and no pipe waits for
  a page, which must start within 2,000 cycles. Review case 6 is exercised
  by traffic, not forced, and so is the overlap of a fill's data with the
  bank copy of the fill before it in the same staging slot.
* The three-page victim of review case 5 is needed only at 12 banks. At 16
  banks no run reaches it, because 128 contexts of three pages and the
  prefetched pages always leave a page free. The waits with no page free
  then print that they are not reached and do not run.
* The ports do not show whether the spill engine holds a page for a fill.
  The waits with no page free rest on FREE_PAGES reading 0 with the port
  quiet, on the page accounting above, and on the read of the page coming
  only after the pop that needs it.
* The starved fill cannot show the free count throughout its wait. The
  register read started when the crossing pop is taken is answered 79 to 95
  cycles later, after the pop on the current RTL, so FREE_PAGES is seen
  just before the pops and at about the end of the wait. Nor do the ports
  show which freed page went to the fill or to a pipe. The case rests on
  those two reads and on the pushing pipes being held while the pop waits.
* The pushes of the starved fill open a new page once in eight pushes,
  since without pops a context can only open a page every eight pushes,
  and a pop would leave a spare that the next push crossing takes back
  without the allocator. Three pipes then ask for up to three pages in
  eight cycles, well above the one page in about 17 cycles that spilling
  freed on the RTL before the change. The wait is measured at one fabric
  latency (1 to 3 AXI cycles) and one threshold setting (32/64) only.
* In the reset runs the per-page burst bound is off after a core reset,
  because bursts issued before it may complete after it, and lost entries
  are not judged strictly around an AXI reset, since an abandoned fill is
  issued again.
* A register reset released by one synchronizer flop instead of two cannot
  be seen at the ports. The *Interface* bounds only how late ``reg_ack``
  may come after a register reset, and metastability, which the second flop
  is for, does not occur in simulation. The internal checks below catch it.
* A dropped push (wrong pipe or full stack) that takes the bank request
  register of its pipe for a cycle cannot be seen at the ports. It holds
  the pipe one more cycle only behind a request that lost its bank
  arbitration, where the *Interface* bounds no timing. The internal checks
  below catch it.
* The spill of a victim must be cancelled by a refill of its context that
  lands in the cycle in which the spill starts. A refill of the victim's
  own page can land then only if it was issued before a push crossing,
  the stack came back down, and the victim is a three-page one (12 banks,
  no page free). The ports do not show that cycle, so no run of the bench
  forces it. A unit that misses such a landing for contexts 16 to 31 of a
  pipe is caught only by the internal checks below, and there only for a
  landing of another slot. Other landings in that cycle are stale or for another ring
  slot, and a wrong match only drops the spill before its burst, which
  defers it.

Internal checks
---------------

Five mutants of the sign-off command's draws (7, 10, 26, 90 and 95) survive
the bench because what they change never reaches the ports, or reaches them
only where the bench does not judge, and the command's bench may not look
inside the design. ``make internal-checks`` binds
assertions on internal state (``tb/svu_tb_internal.sv``) into the units of
a Verilator build, with the RTL unchanged. Each case runs first on the
unchanged RTL, where the run must pass and raise its counter, and then on a
copy of ``rtl/`` with the mutant's change from ``tests/cases/``, where one
of the assertions must stop it. The check builds seven benches and takes
under four minutes on four threads. With the pipe assertions removed it
reports mutant 95 as surviving and fails.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why the ports do not show it
     - caught by
   * - 26
     - ``svu_spill.sv`` line 485: bit 4 of the victim context reads 0 in the
       cancel test for pipe 2 when a spill slot opens
     - no bench run lands a refill in the cycle a spill slot opens
     - ``tb/svu_cancel_tb.sv`` delays one pop by one more cycle per trial
       until a refill of context 80 lands in that cycle (trial 19), and
       ``spill_cancelled`` fails
   * - 90
     - ``svu_reset_sync.sv`` line 12: the first stage of the register
       reset synchronizer stuck at 1
     - a release by one flop only changes metastability, which simulation
       does not show
     - ``first_stage_cleared`` at the first reset of ``+test=reset_reg``
   * - 95
     - ``svu_pipe.sv`` line 593: ``bank_access`` reads 1 in the stage R
       entry test of pipe 2
     - a dropped push holds the pipe one more cycle only behind a lost bank
       arbitration, whose timing is not bounded
     - ``request_register_used`` at the first wrong-pipe push of pipe 2 in
       ``+test=directed``
   * - 7
     - ``svu_cdc_fifo.sv`` line 47: the registered write-side reset of the
       spill completion queue stuck at 0
     - after an AXI reset alone the queue's write pointer keeps its value,
       so once the link is back the core takes up to 15 stale completions.
       They name slots that wait for no write response, so they only raise
       SPILL_COUNT (and SPILL_ERROR if one held an error), which the bench
       does not judge around an AXI reset
     - ``write_end_cleared`` at the first AXI reset of ``+test=reset_axi``,
       and ``spill_completion_waited`` when the link comes back
   * - 10
     - ``svu_regs.sv`` line 140: the register access no longer waits while
       the register reset level is seen in ``clk_core``
     - the request and the reset level cross through two synchronizers
       that simulation resolves in the same core cycle, so the term never
       acts. With one resolving a cycle later at the release, the access is
       done twice, and a repeated write stores the same value
     - ``+test=register_release`` of ``tb/svu_cancel_tb.sv`` holds the
       reset level's first synchronizer flop for one more core edge at the
       release, with a request raised in the first ``clk_reg`` cycle after
       it, and ``no_access_in_reset`` fails (``access_once`` behind it)

The landing of mutant 26's case is for another ring slot than the victim's,
so the check holds the design's cancel rule (*Control notes*, DR-3). The
stack fault itself, the victim's own slot landing then, needs a three-page
victim with no page free, and no run reaches it. The sweep is tied to the
current timing: if the landing moves past the last trial, the case fails as
not reached. The internal benches run at 12 banks in Verilator only.

The checks behind mutants 7 and 10 hold for every queue between clocks and
every completion, not only for the mutated ones. Both ends of each of the
four queues must be cleared at the second edge of their own reset, and a
spill or fill completion must name a slot that waits for its burst. On the
unchanged RTL ``+test=reset_axi`` clears a non-zero write pointer of the
spill completion queue at 27 of its 31 AXI resets. The register handshake
must make one access per request and none while the reset level is seen.
Mutant 10's case rests on the bench forcing one synchronizer flop, which
stands for a flop that resolves late. The three trials of
``+test=register_release`` raise ``early_requests`` once each. Without the
forced flop the counter stays at 0 and the mutant passes, so the case is
not reached from the ports.

On the low-power revision ``svu_lp`` the command's draw lets the same three
faults through (numbered 28, 90 and 95 there) and a fourth, 14, which
inverts the test enable of the fill staging macro's read clock gate. The
gate then stays open, so the macro is clocked every cycle with the same
function and only the power shows it. ``make internal-checks-lp`` runs the
five cases above on the revision's patched RTL and adds
``tb/svu_tb_internal_lp.sv``, which asserts that a macro clock edge comes
only with its enable (the benches hold ``scan_en`` low). Its case
``lp_mutant_14`` (``tests/cases/lp_mutant_14.patch``, the read gates of
both staging macros) passes on the unchanged RTL with 91,635 held edges of
the fill staging read clock in ``+test=directed`` and is caught by
``edge_enabled`` at once.

Bench of the 1.0 GHz grade
--------------------------

The bench above runs ``clk_axi`` at a fixed period and phase and sizes every
reset in core cycles. At 1.0 GHz against 1.0 GHz its crossings would see one
phase relation, and 64 core cycles of reset would be 64 ns, below the 80 ns
minimum. ``tb/svu_1g_tb.sv`` (top ``svu_1g_tb``) runs ``clk_core`` at
1.000 ns against ``clk_axi`` at 1.004 ns, so that the AXI phase walks
through a whole core period every 250 cycles, and ``clk_reg`` at 10 ns. It
holds every reset for exactly its minimum (80, 32 and 80 ns), with each
edge a few picoseconds off any rising clock edge. The locked reference
model is its scoreboard and the locked AXI memory its fabric.

.. list-table::
   :header-rows: 1

   * - run
     - what it does
   * - ``core_alone`` (seeds 1, 2)
     - 48 core resets in mid-traffic. In every third round the fabric answers
       in 2,500 to 3,500 AXI cycles, so that bursts issued before the reset
       are still open when traffic restarts.
   * - ``axi_alone`` (seeds 1, 2)
     - 64 AXI resets, with the memory offering answers to the abandoned
       bursts during the reset.
   * - ``reg_alone``
     - 40 register resets during accesses.
   * - ``all_together`` (seeds 1, 2)
     - 36 rounds of all three resets at one instant, the AXI reset nested in
       the core reset, or each starting anywhere within 60 ns.
   * - ``sweep_core``
     - 395 core resets, stepped by 0.3 ns over a spill (172) and a fill
       (123) transfer, and by 0.9 ns over a register handshake (100).
   * - ``sweep_axi``
     - 295 AXI resets over the same spill and fill windows.
   * - ``sweep_reg``
     - 100 register resets over the register handshake.

Every run checks the ports while each reset is asserted and after its
release (``req_ready`` within 8 edges, a first-cycle request accepted, a
first-cycle register request acknowledged within 8 ``clk_reg`` edges, bursts
again after an AXI reset), every pop against the scoreboard, the register
handshake, no answer to a burst issued before an AXI reset, no new burst
after a core reset while earlier ones are open, and liveness bounds.
``make grade-bench`` runs all ten in Verilator in about 70 s, and
``make grade-bench-bad`` applies ``tests/cases/grade_bench_bad.patch``
(each crossing's reader keeps using the other end's pointer while the link
level says that end is in reset),
which must fail exactly the runs of ``tests/cases/grade_bench_bad.fails``.
``make grade-bench-4state`` runs the same ten in the four-state simulator,
where every register and memory starts unknown, in about 20 s at four runs
at a time, and ``make grade-bench-4state-bad`` must fail the same runs on
the same patch (there mostly as unknown payload or register data).

Limits of this bench:

* A one-flop reset synchronizer passes, since simulation has no
  metastability, and so do a few redundant gates whose work another gate
  covers. For the same reason a crossing pointer read through one flop
  passes, since each end clears its pointer at an edge after the link level
  has fallen.
* ``clk_reg`` is exactly ten core periods, so the register crossing sees one
  phase. Only the core and AXI phase drifts.
* The reissue bounds after an AXI reset are the bench's reading of the
  interface, which bounds only the 8 core cycles for the release to reach
  the core.

Rules bench
-----------

``tb/svu_rules_tb.sv`` (top ``svu_rules_tb``) holds directed tests of rules
that the locked bench does not reach: the spill thresholds, the response
flags in a core reset, waiting fills and the victim rule. It drives the
ports only, keeps a scoreboard of its own for every pop, and answers the AXI
port from ``tb/svu_rules_fabric.sv``, a fabric with its own latency range
for writes and for reads and a write address channel that a test can hold.
``make rules-tests`` builds it in Verilator for four RTL sets, those of
``svu``, ``svu_b16`` (16 banks), ``svu_lp`` and ``svu_lp_meco``, and runs
each test on each set with seed 1.

.. list-table::
   :header-rows: 1

   * - test
     - what it does and checks
   * - ``spill_high``
     - 64 contexts get four pages each, and with the pipes idle both
       thresholds are written one page above the settled free count F. Writes
       are answered 1 to 60 ``clk_axi`` cycles after their last beat. After
       1,500 cycles exactly one write burst has gone out and FREE_PAGES reads
       F + 1.
   * - ``rsp_reset``
     - Every pipe pops in every cycle, half of them into other pipes'
       contexts, and 16 core resets of 80 ns fall at 16 phases of
       ``clk_core``. ``rsp_empty`` and ``rsp_error`` must be 0 whenever
       ``rsp_valid`` is 0, at every edge and 1 ps after each fall. Every
       pipe must be ready 12 cycles after each release.
   * - ``fill_wait_slots``
     - 24 contexts with four pages in memory are popped to two pages on chip
       while reads take 600 to 800 ``clk_axi`` cycles, so background fills
       hold all eight fill staging slots, and context 5 then pops into its
       page in memory. One trial at thresholds 32/64 and one at 0/0, and a
       third at 32/64 with reads of 2,000 to 2,400 cycles.
   * - ``fill_wait_copy``
     - Pipes 0, 1 and 3 fill their home groups and then walk one to four
       contexts on pages of group 2. Pipe 2 starts seven background fills and
       pops context 64 into its page in memory, whose fill starts as the eighth
       background fill before the pop reaches it.
       Thresholds 0/0, one trial for each number of walking contexts.
   * - ``victim_shrink``
     - Five contexts of four pages, one of them with a single entry in its
       fourth page, are chosen as victims while AWREADY is held low. That
       context is popped to three pages before AWREADY rises. From the cycle
       after the last pipe response each page crosses the port at most once,
       and the port stays quiet for 2,000 cycles.
   * - ``own_shrink``
     - Context X is pushed to seven pages on chip (49 to 55 entries) with
       thresholds 32/64, and its own spill waits at the write address
       channel, which the fabric holds. 10 to 200 cycles after AWVALID rises
       X is popped to 17 to 24 entries (three pages), and AWREADY rises. A
       second trial leaves AWREADY free and pops X from 50 to 55 entries to
       three pages at once, so that the pops come before the write burst is
       issued. In both, from the cycle after the last pipe response each
       page crosses the port at most once and the port then stays quiet,
       FREE_PAGES, SPILL_COUNT and FILL_COUNT show X with three pages on
       chip, and X then pops empty with every entry right and no burst.
   * - ``held_spill_idle``
     - Three trials of a spill whose page stays on chip. In the first, context
       A is pushed to 25 to 40 entries, X's own spill waits at the held
       write address channel, and X is popped to 17 to 24 entries 10 to 200
       cycles after AWVALID rises. In the second, V alone is pushed to 25 to
       32 entries and chosen as victim with both thresholds at FREE_PAGES +
       1, and popped to 17 to 24 entries while AWREADY is held. After the
       one write burst, with both thresholds one page above the free count
       F, FREE_PAGES must read F + 1 within 2,000 cycles and stay there. The
       third trial sets up X and A as the first does and writes both
       thresholds two pages above F. Exactly one more write burst must go
       out, at A's page 0 address with A's entries 0 to 7, and FREE_PAGES
       must read F + 2 within the bound given below and still read it once
       the port has been quiet for 1,000 cycles, with SPILL_COUNT at 2. In
       every trial each context then pops empty with every entry right, and
       in the third A's page 0 is read back exactly once.

The two waiting-fill tests time the pop into memory against a bound of the
bench's own, tighter than the *Interface*'s: 200 cycles, 136 cycles for
each page copy that the case puts ahead of the fill (none in
``fill_wait_slots``, two in ``fill_wait_copy``), and the run's longest write
burst and the fill's own read burst. While the reads of other pages hold all
eight IDs at the pop's acceptance, the bound adds the time to the last beat
of the first of them to end and one page copy. The bound is loose in
``fill_wait_slots``, where about 280 of its cycles go unused, and it sees a
slot only while its read is outstanding, not during its bank copy.

``held_spill_idle`` reads FREE_PAGES through the register port, about 72
core cycles a read, so its cycle counts are that coarse. The first trial
reaches F + 1 by freeing X's spare page in every seed run so far, and never
by a spill of A. The third trial takes that choice away. X's spare gives
only F + 1, A is the one context with four or more pages on chip, and X
keeps three, so the second page must come from a spill of A's oldest page
while page 0 of X stays on chip. A count of F + 3 would show that the held
page was freed as well.

The third trial's bound is the bench's own, since the *Interface* bounds no
idle spill. It takes the 200 cycles and one 140-cycle page copy of the
waiting-pop bound for the reclaim and the spill of A up to its burst, the
run's longest write burst, and 32 cycles for the freed page to be counted.
To that it adds 34 ``clk_reg`` periods, 8 for the SPILL_LOW write to take
effect and 13 for each of two FREE_PAGES reads, because the read under way
when the page is freed may return the old count. This came to 655 to 661
cycles in the runs of seeds 1 to 5, and every set read F + 2 at the first
read, 144 cycles after the SPILL_LOW write began, so the bound catches only
a gross delay.

These cases are still not exercised by this test:

* the order of the reclaim and the spill of A, which reads this coarse
  cannot see;
* a held spill with no spare page held anywhere, and a choice among several
  victims;
* the end of a hold (X back at four pages, a pipe or fill waiting for a page,
  or every spill staging slot in use), whose freed page may take the count
  past SPILL_HIGH.

Every test passes on the current RTL. ``held_spill_idle`` fails in all three
trials on every set on the RTL before the held-spill mend (commit 3f4af03,
seeds 1 to 3). FREE_PAGES stays at F in the first two trials and at F + 1 in
the third, with no write burst of A, for the 2,000 cycles that the bench
waits. ``own_shrink`` fails on every set on
the RTL before the own-spill mend (commit 2d82eba), and the other tests
failed on the release 1.3 RTL (``runs/defects_01.rst``). ``fill_wait_slots``
was then held to the bound without the slot wait; under the present bound
it has been seen to fail on a copy of the bench that leaves out that term
(``runs/relayout_03.rst``). ``RULES_MISSES`` in ``mk/rules.mk`` can list a known
miss as set:test. A listed miss still runs and prints its failure. The
target fails on any other failure and on a pass of a listed miss, so a fix
shows up as a failure until the miss is taken off the list.

Running
-------

``make sim`` builds the bench in Verilator as the sign-off check does
(``--binary --timing``, the files of ``design.json``, the macro and clock
gate models of ``models/``, then the bench), runs every plusargs entry with
``+period_ns=1.25`` added last, prints one line per run and ``N passed,
N failed``, and fails if any run fails. Logs and ``failures.txt`` go to
``$(BUILD)/sim``. ``SIM_ONLY=text`` narrows the runs. A target of the
simulator's make include in ``tools/`` runs the same entries in four states.
