Plan of the stack virtualization unit
=====================================

The stack virtualization unit ``svu`` keeps the traversal stacks of the 128
rays in flight in one ray-tracing core of the GPU, which carries one unit per
core (84 in the largest part). Four traversal pipes each push or pop one
64-bit entry (node address and FP32 hit distance) per cycle. A stack is a
chain of 8-entry pages in on-chip SRAM banks. Up to eight pages of a context
stay on chip, and when free pages run low the oldest pages of deep stacks are
written to L1 through an AXI4 master and read back when the stack shrinks to
them.

We build the unit on ASAP7 at 800 MHz (SS, 0.63 V, 100 C) as one flat level
with 12 page banks and 17 SRAM macros. The specification estimated about
50,000 placed cells with 16 banks and 21 macros, and the measured counts are
given under *Cell estimate*. The critical paths (crossbar and same-context
loop) would cross any partition boundary we could draw, and a flat level of
this size lays out in well under an hour. A kit update after sign-off is
taken as an ECO on the frozen database.

The ports and registers are specified in the *Interface of the stack
virtualization unit*.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - item
     - size
   * - contexts
     - 128, pipe ``p`` owns ``32p`` to ``32p+31``
   * - page
     - 8 entries of 64 bits, 64 bytes
   * - page number
     - 9 bits, ``{bank[3:0], index[4:0]}``, 32 pages per 256x64 bank
   * - banks
     - ``NUM_BANKS`` = 12, so 384 pages and a 384-bit free bitmap
   * - pages on chip per context
     - at most 8, in a ring of 8 translation slots
   * - stack depth
     - at most 8,192 entries, 1,024 logical pages
   * - memory per context
     - 64 KiB, and 2 MiB per pipe
   * - staging
     - 8 slots of one page in each direction

The specification planned 16 banks and accepts 12 to 16 after trial
synthesis, and the RTL accepts the same range. We take the bank count whose
cell count comes nearest the estimate. Synthesis gave 66,811 cells at 16
banks (place_05) and 62,681 at 12 banks (place_06), both far above the
estimate of about 41,000 synthesized and 51,000 placed cells, so
``NUM_BANKS`` is 12. The two netlists differ only in the bank count and in
the scan bypass of the reset synchronizer. Why the counts exceed the estimate
is given under *Cell estimate*.

Units
-----

Each unit is one module in a file of its own. The SRAMs, clock gates and
synchronizers sit behind wrappers.

.. list-table::
   :header-rows: 1

   * - module
     - instance
     - content
   * - ``svu_ctrl``
     - ``u_ctrl``
     - the control group holding the four pipes, the translation tables,
       the allocator and the spill/fill engine
   * - ``svu_pipe`` (x4)
     - ``u_ctrl.g_pipe[p].u_pipe``
     - skid buffer, context state and forwarding, credits, response register
   * - ``svu_xlate``
     - ``u_ctrl.u_xlate``
     - two ``fakeregfile_128x64`` translation tables, their queues and
       forwarding
   * - ``svu_allocator``
     - ``u_ctrl.u_allocator``
     - free bitmap, prefetch of free pages per pipe, free count
   * - ``svu_spill``
     - ``u_ctrl.u_spill``
     - victim choice, spill reads, fill writes, spilled-depth table (one
       ``fakeregfile_128x64``)
   * - ``svu_arbiter``
     - ``u_arbiter``
     - per-bank arbitration of four pipes and the spill/fill engine
   * - ``svu_crossbar``
     - ``u_crossbar``
     - request paths to the banks and the read-data return
   * - ``svu_bank`` (x12)
     - ``g_bank[b].u_bank``
     - bank-side request register and the ``fakeram_256x64`` wrapper
   * - ``svu_axi``
     - ``u_axi``
     - AXI4 master in ``clk_axi``, the two ``fakeregfile_64x64`` staging
       macros and their pointers
   * - ``svu_regs``
     - ``u_regs``
     - registers in ``clk_core`` and the handshake bridge from ``clk_reg``

The translation and spilled-depth tables run both their clocks on
``clk_core`` for one read and one masked write a cycle. The staging macros are
written in one clock and read in the other.

Pipe pipeline
-------------

Each pipe is a pipeline of seven stages.

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - A
     - the request is captured in the port register, with a two-entry skid
       buffer so that ``req_ready`` comes from a register
   * - C
     - stack pointer, top, second and spare page are read from flops with
       forwarding from the operation one cycle ahead; the boundary test picks
       the page, and the new state is written back in the same cycle
   * - R
     - the bank request (bank, row, data, read or write) is registered
   * - X
     - arbitration on the R registers, and the granted request is registered
       beside its bank
   * - M
     - the bank is accessed, with read data out about 220 ps after the edge
   * - Y
     - read data are registered at the pipe side
   * - O
     - the response is registered at the port

A pop accepted at edge 0 enters C in the next cycle, its bank request is
registered at edge 1, taken beside the bank at edge 2 and applied at edge 3.
Its data reach Y at edge 4 and the response register at edge 5. The pop
latency is therefore 5 cycles against the specification's bound of 7. The two
spare cycles were kept for an extra crossbar stage to the far banks. The
routed layout at 12 banks meets setup without it (route_07).

In stage C a push into a full top page takes the context's spare page if it
has one, else the pipe's prefetched free page. A pop of the last entry of the
top page moves the second page up and keeps the emptied page as the spare. The
second page keeps the translation table out of the one-cycle loop.

Context state
~~~~~~~~~~~~~

The state of each context is held in flops behind one clock gate per context.

.. list-table::
   :header-rows: 1

   * - field
     - bits
   * - stack pointer (0 to 8,192)
     - 14
   * - top page
     - 9
   * - second page and its valid bit
     - 10
   * - spare page and its valid bit
     - 10
   * - pages on chip (0 to 8)
     - 4
   * - ring head
     - 3
   * - spill and fill in flight
     - 2
   * - total
     - 52

At 128 contexts this is 6,656 flops, above the earlier estimate of 44 bits
(5,600 flops). The loss watermark of failed fills adds up to 14 bits more per
context if it is kept in flops. The spilled depth of a context follows from
its stack pointer and its count of pages on chip, and lives in the
spilled-depth table. The control units keep 62 bits a context in two
register groups, the watermark included (*Control units*, section *Context
state*).

Second page and spare page
~~~~~~~~~~~~~~~~~~~~~~~~~~

After a pop crossing the second page is invalid. Its refill from the table is
issued when the new top page falls to four entries, so a stack that moves up
and down across one boundary makes no table traffic. The refill carries the
context and the page index it is for. It is dropped if the stack has moved
away from that index when it returns, and forwarded into stage C if it
returns in the same cycle as an operation on its context. A pop crossing that
finds the second page still invalid holds its pipe.

A page emptied by pops stays with its context as the spare, and the next push
crossing takes it back. A pop crossing with a spare already held frees the
older spare. Spilling reclaims spares first when pages are short, but only
when the pipe has no ungranted bank request to that page.

Credits
~~~~~~~

A pop takes its credit when it enters stage C and the credit comes back
through the port register.

.. list-table::
   :header-rows: 1

   * - case
     - loop
   * - response out after edge 5, taken at edge 6, credit registered at edge 7
     - 7 cycles
   * - with the extra crossbar stage
     - 8 cycles
   * - with the extra stage and the receiver one cycle late (credit at edge 9)
     - 9 cycles

The receiver returns each credit at most two cycles after it takes the
response, so the longest loop is 9 cycles. With 12 credits a pop-only stream
keeps one pop a cycle with 3 credits to spare. With 8 credits the same stream
would reach 8/9 of a pop a cycle per pipe, 3.56 operations a cycle over four
pipes.

Banks and throughput
--------------------

The allocator gives pipe ``p`` pages from its home banks while any is free
(banks ``3p`` to ``3p+2`` at 12 banks, ``floor(p * NUM_BANKS / 4)`` up to the
first bank of the next pipe in general), and otherwise from the next group
with a free page. Pipes meet in a bank only on borrowed pages. Each bank
arbiter rotates priority among the pipes. The spill/fill engine takes idle
bank cycles and wins once it has waited 16 cycles.

With home pages the four pipes do not collide, so the unit accepts 4
operations a cycle. Borrowed pages are not spread at random. A borrower takes
the highest free page of the group that it borrows from, so borrowed pages
fill one bank after another. The following case, with thresholds 0 and 0 so
that nothing spills or fills, falls well below random borrowing:

1. Pipes 0, 1 and 2 push 46 entries (six pages) on each of their first 16
   contexts, which fills their home groups at 12 banks (21 contexts at 16
   banks).
2. Each of the four pipes then offers a request in every cycle on seven
   empty contexts of its own (16 to 22 at 12 banks, 21 to 27 at 16 banks),
   with pushes and pops mixed at random and at most 16 entries on a context.
   Credits return one cycle after each response.
3. Every new page comes from group 3, and the unit accepts 2.13 operations a
   cycle at 12 banks. At 16 banks, with the home groups filled in the same
   way, it accepts 2.31.

The same traffic spread over all 32 contexts of each pipe gives 3.44 to 3.65,
which meets the 3.0 that the specification requires for random traffic.
With every page borrowed at random, four requests spread over the banks as
below.

.. list-table::
   :header-rows: 1

   * - banks
     - distinct banks of four random requests
     - operations a cycle with losers held
   * - 12
     - 12 (1 − (11/12)^4) = 3.53
     - 3.51
   * - 16
     - 16 (1 − (15/16)^4) = 3.64
     - 3.63

The middle column is the expected count of distinct banks in one cycle. A
request that loses arbitration stays in its R register and blocks its pipe,
so the sustained rate is a little lower. The right column comes from a
Markov simulation of four held requests with rotating priority (400,000
cycles). Both stay above the 3.0 required. The bench workload, in which two
pairs of pipes share one group each, is harder than random borrowing and
measures 3.10 operations a cycle at 12 banks (``+test=workload``).

Translation tables
~~~~~~~~~~~~~~~~~~

Ring slots are interleaved over the two tables by slot parity, 16 bits a
slot, so consecutive pages of one stack use alternate tables. Random traffic
crosses a page boundary on about one operation in eight, and each crossing
costs about one table access.

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - demand at 4 operations a cycle
     - 4 / 8 = 0.5 accesses a cycle
   * - capacity, two tables of one read and one write
     - 2 reads and 2 writes a cycle
   * - load
     - 0.25 accesses a cycle per table, an eighth of the capacity

A four-entry queue per table port absorbs bursts, and reads are forwarded from
queued writes. A full queue holds the pipe that needs it. Slot clears of the
spill engine and refills of the same context go through the same queue. The
control units build this as one in-order queue of six entries per pipe,
which needs no forwarding (*Control units*, section *Translation tables*).

Allocator
~~~~~~~~~

Four search slices, one per home group, keep a two-page prefetch queue for
their pipe and refill it at one page a cycle. A pipe takes at most one page a
cycle (one push crossing), so the queue keeps up with any push stream once
the refill latency is below two cycles. With random traffic, half pushes and
one crossing in eight, a pipe takes about one page every 16 cycles. A fifth
port serves fills, and pipe allocations win over it, except that a fill that
a pop waits for takes the first free page ahead of every pipe. Frees come
from pops, from reclaimed spares and from completed spills, and update the
free count.

The prefetch queues hold 8 pages at full, so the free count reaches at most
the page count less 8. SPILL_HIGH is clamped to that figure (376 at 12 banks,
504 at 16) so that spilling can always stop.

Spill and fill
--------------

* Spilling is wanted from the moment free pages fall below SPILL_LOW until
  free pages and the spills in flight reach SPILL_HIGH. Whatever the
  thresholds, it is also wanted for as long as a pipe or a fill waits for a
  page, so a waiting request is served even with SPILL_HIGH at 0. Each
  decision reads the free count of its own cycle. Spares are reclaimed first.
  Otherwise the victim is the next context, round robin, with at least four
  pages on chip. A victim with three is accepted only when no page is free,
  no context has four, and a pipe waits for a page, directly or through the
  fill of one of its pops while that fill waits for a page.
* A context with seven or more pages on chip and no spill or fill in flight
  spills its own oldest page ahead of the round robin and behind only a fill
  that a pop waits for, whatever the thresholds. The condition is a level and
  is checked again when the spill starts, so a spill that failed is tried
  again. A push that needs the ring slot first holds its pipe.
* A spill chosen at four or more pages, an own spill as well as a victim,
  that pops leave with three pages before it takes effect is not spilled.
  Before its write burst the spill is cancelled. After the burst its page
  stays on chip until the context has four pages again, a pipe or fill waits
  for a page, or every spill staging slot is in use.
* The oldest page is read from its bank into the spill staging macro and sent
  as one 64-byte write burst. The page is freed only after an OKAY write
  response. An error response keeps the page on chip and sets
  STATUS.SPILL_ERROR.
* A spill is cancelled when a second-page refill reads the victim's slot. A
  cancelled spill stays in flight for its context until its response, which
  changes no page. An OKAY counts in SPILL_COUNT and an error sets
  STATUS.SPILL_ERROR.
* A fill starts when a context with pages in memory has two or fewer pages on
  chip, while free pages are at least SPILL_LOW or a pop waits on that page.
  A fill is a candidate only while the engine holds a page from the
  allocator and a fill staging slot is free, so a waiting fill without a page
  never hides the spills that would give it one. The held page no longer
  counts as free, so a fill that no pop waits for starts only while free
  pages stay at SPILL_LOW or above with its page taken. It reserves its ring
  slot and counts the page as on chip from its start. One
  64-byte read burst is issued and the data are written from the fill staging
  macro to the bank. A failed fill raises the context's loss watermark. A
  fill goes on once chosen, whatever later pushes do.
* A fill that a pop waits for, however it started, goes ahead of the other
  transfers at the bank copy and at the landing, and while it waits for a
  page, spill copies go ahead of the other fills. No fill staging slot is
  kept back for it, so when background fills hold all eight it waits for one
  of them to land.
* One spill or fill per context is in flight, cancelled spills included. A
  read therefore does not pass a write to its address, and two writes to one
  address are not outstanding together. The AXI ID is the staging slot.

A spill chosen at four or more pages leaves its context with at least three
pages, since one that shrinks to three is not spilled, and fills start at two
or fewer, so the contexts that spill and the contexts that fill are distinct
once no pipe waits, and from then on each page moves at most once. The one
exception is a fill that pushes have left with three or more pages on chip
before it lands, since a fill goes on once chosen. Its page may then be
spilled, once.
A three-page victim is taken only while a pipe waits. It drops to two pages,
so it can be filled back later, once. The number of three-page victims that
one wait takes is not bounded by the rule. Spilling stays wanted until the
waiting pipe or fill has its page, so victims are chosen while the first
spills are still in flight (up to the eight staging slots), and the empty
prefetch queues of the other pipes take freed pages first. The bench saw 5
victims for one waiting push or fill at its usual fabric latency and 9 with
every response 200 cycles late. With SPILL_HIGH above the free count the
extra victims stay in memory; at 0/0 they are filled back, once each.

The spill and fill protocol, with a fabric that reorders responses across IDs
and both resets, and the pipe pipeline with its tables are to be model-checked
in Murphi (``make model``) at the smallest size at which requests collide. The
models check page ownership, entry data and order, reads passing writes, and
deadlock.

Spill and fill bandwidth
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - path
     - rate
   * - bank side, one spill/fill access a core cycle (8 B per 1.25 ns)
     - 6.4 GB/s for spills and fills together, a page every 10 ns
   * - staging macros, one 64-bit access a ``clk_axi`` cycle each
     - 8 GB/s in each direction
   * - AXI port, 128 bits at 1 GHz
     - 16 GB/s in each direction

The bank side limits spilling to one page every 8 core cycles, which the AXI
port carries at 40% of its write bandwidth. Eight pages in flight cover a
fabric round trip of 8 × 64 B / 6.4 GB/s = 80 ns at that rate.

Pushes at 4 operations a cycle, one crossing in eight, take 0.5 pages a cycle,
four times what spilling returns. A long push-only burst therefore uses up
the SPILL_LOW reserve (32 pages at reset, about 85 cycles at the net rate of
0.375 pages a cycle), after which the pipes run at the spill rate of about one
push a cycle. The throughput requirement is stated without spills for this
reason.

Clocks and timing budgets
-------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - setup uncertainty
     - hold uncertainty
   * - ``clk_core``
     - 1.25 ns
     - 37.5 ps (3%)
     - 8 ps
   * - ``clk_axi``
     - 1.0 ns
     - 30 ps
     - 8 ps
   * - ``clk_reg``
     - 10 ns
     - 300 ps
     - 8 ps
   * - all three in ``shift``
     - 10 ns
     - 300 ps
     - 8 ps

Timing is signed off at SS (0.63 V, 100 C) for setup and at SS and FF for
hold, with 5% derates early and late on cells and nets. The SRAM models have
a typical view only (0.7 V, 25 C), so their arcs take a 10% derate.

.. list-table::
   :header-rows: 1

   * - budget
     - outside
     - inside
     - inside, after uncertainty and 5% derate
   * - register to register, ``clk_core``
     - none
     - 1,250 ps
     - (1,250 − 37.5) / 1.05 = 1,155 ps
   * - traversal ports, ``clk_core``
     - 40%, 500 ps
     - 750 ps
     - (750 − 37.5) / 1.05 = 679 ps
   * - AXI ports, ``clk_axi``
     - 50%, 500 ps
     - 500 ps
     - (500 − 30) / 1.05 = 448 ps
   * - register port, ``clk_reg``
     - 55%, 5.5 ns
     - 4.5 ns
     - (4,500 − 300) / 1.05 = 4.0 ns

The traversal and AXI ports are registered next to their pins, so their
budgets carry only the pin-to-register wire and a buffer.

The SRAM clock to output is 218 ps in the typical view and 240 ps with the
10% derate. The input setup is 50 ps (55 ps derated).

.. list-table::
   :header-rows: 1

   * - path
     - budget
   * - M to Y: SRAM output, wire back to the pipe (up to about 360 um for a
       borrowed page), 12:1 select, Y register
     - 1,250 − 37.5 − 240 = 972 ps less the Y setup, or 926 ps of wire and
       logic before derate
   * - R to X: R register, wire to the far bank, arbitration, 5:1 select, X
       register, and the grant back to the pipe in the same cycle
     - 1,155 ps for the round trip
   * - stage C: context mux, forwarding compare, boundary test, page
       substitution, write back
     - 1,155 ps, estimated at about 750 ps

The grant returns to the requester in the cycle of the request, so R to X is
a round trip across the floorplan and was the path to watch. The spare
latency cycles allow a register on the outbound half if it fails. In the
routed layout (route_07) setup is met by 49.4 ps on the flow's extraction,
and the worst path lies in the spill engine's victim choice, by logic depth.

Clock-domain crossings
----------------------

Each crossing is constrained with ``set_max_delay -ignore_clock_latency``
and ``set_false_path -hold``, and no clock groups. A multi-bit Gray pointer
may skew by less than one source period, or the destination can decode a
value that was never written. Its bound is 0.8 ns in both directions, below
the 1.0 ns period of ``clk_axi`` and the 1.25 ns of ``clk_core``. A
single-bit level takes one destination period.

.. list-table::
   :header-rows: 1

   * - crossing
     - from, to
     - kind
     - bound
   * - write pointers of the spill and fill command queues
     - ``clk_core``, ``clk_axi``
     - Gray pointer
     - 0.8 ns
   * - read pointers of the command queues, returned to the core
     - ``clk_axi``, ``clk_core``
     - Gray pointer
     - 0.8 ns
   * - write pointers of the spill and fill completion queues
     - ``clk_axi``, ``clk_core``
     - Gray pointer
     - 0.8 ns
   * - entries of the command and completion queues
     - writer to reader
     - held stable while the pointer crosses
     - 0.8 ns
   * - core link level (core reset seen by the AXI end)
     - ``clk_core``, ``clk_axi``
     - level
     - 1.0 ns
   * - AXI link level (AXI reset or drain seen by the core end)
     - ``clk_axi``, ``clk_core``
     - level
     - 1.25 ns
   * - ``reg_req``, and ``reg_write``, ``reg_addr``, ``reg_wdata`` held with it
     - ``clk_reg``, ``clk_core``
     - level and held data
     - 1.25 ns
   * - register reset level
     - ``clk_reg``, ``clk_core``
     - level
     - 1.25 ns
   * - acknowledge level and the read data held with it
     - ``clk_core``, ``clk_reg``
     - level and held data
     - 10 ns
   * - ``rst_core_n`` into the register side's own reset synchronizer
     - port, ``clk_reg``
     - reset
     - 10 ns

Each pointer and level crosses through ``svu_sync`` (two flops, parameter
``WIDTH``). The command and completion queues are small flop FIFOs. The
completion queues hold 8 entries, one per staging slot, so they never hold a
response back and return no read pointer. The spill engine issues a command
only after all 8 staging writes of its slot, and the core reads a fill slot
only after its completion has crossed, so the staging macros need no timing
path across their two clocks.

Resets
------

Each reset port asserts asynchronously and is released through
``svu_reset_sync`` (two flops with an asynchronous clear). A release must
reach these flops within one period of their clock, and every reset port
gets one shift period (10 ns) to the rest of the design. Functional flops
use the synchronized reset synchronously, because the ASAP7 scan flops have
no asynchronous reset. In the core the synchronized reset is ``reset``,
active high. Each context clock gate is opened by its write enable or by
``reset_q``, a register of ``reset`` in its pipe, and the arbiter, crossbar
and bank side take ``bank_reset``, a register of the core reset. A reset
therefore reaches each gated register at the second edge, and a reset
asserted near an edge cannot change a gate enable or a grant inside a
cycle.

In ``scan_mode`` the reset port bypasses the synchronizer. The bypass is the
kit's AO22 cell (``scan_mode`` with the port reset, or functional mode with
the synchronized reset), instantiated in the synchronizer. Synthesis had
built the written multiplexer with a consensus term, which passed the raw
reset to every functional flop with ``scan_mode`` low (place_06).

Each end of a crossing clears its pointers and its ready at an edge of its
own clock, from a register of its own domain's synchronized reset
(``write_reset_q``, ``read_reset_q``), so at the second edge after the reset
asserts. A reset asserted near an edge therefore neither pulses the write
enable of an entry nor clears part of a pointer. The port outputs (the AXI
valids and readies) and the two link levels still clear asynchronously, and
the AXI channel logic reads synchronous copies of the port valids and
readies. The copy of ``axi_rready`` enables the held read beat, whose ID
steers the next writes into the fill staging macro. The other domain learns
of a reset only through a synchronized level.

* The core link level, a ``clk_core`` flop cleared by the core reset, crosses
  into ``clk_axi``.
* The AXI link level, a ``clk_axi`` flop cleared by the AXI reset and held
  low while the AXI side drains after a core reset, crosses into
  ``clk_core`` and drives ``axi_link_down``.
* The register reset is registered in ``clk_reg`` and crosses into
  ``clk_core``, where it returns the handshake to idle.
* ``rst_core_n`` reaches the register side through a reset synchronizer of
  its own on ``clk_reg``, registered once more. From the first ``clk_reg``
  edge of the reset ``reg_ack`` is taken from a register that holds its
  value from before that edge, so it does not change until three ``clk_reg``
  edges after the release.

While a side sees the other side down, its reading end shows no entry at once
and its pointers are cleared at every edge. The synchronized pointer passes
one register more than the level, so a pointer cleared by the other domain's
reset reaches the reader only after the reader has started to clear.

A core reset does not clear the AXI channel logic. When the AXI side sees the
core link down, it finishes each burst already issued, discards the results,
and keeps its own link level low until no burst is pending, so
``spill_cmd_ready`` and ``fill_cmd_ready`` stay low until then. The register
handshake in ``clk_core`` is cleared only by the register reset, so a
handshake that a core reset interrupts finishes after it. The access and the
handshake see the core reset through a register, so an access at the edge
where the reset asserts loads the read data whole or not at all.

A level takes at most three destination edges to leave a two-flop
synchronizer (up to one period to the first capture, then two edges). The
minimum lengths follow from what must see each reset before it ends.

.. list-table::
   :header-rows: 1

   * - reset
     - what must see it
     - time needed
     - minimum length
   * - ``rst_core_n``
     - core logic by its second edge (2.5 ns). AXI end: 3 ``clk_axi`` edges
       to see the core link level and 1 to clear and drop its own link
       level (4 ns), which the core sees after 3 more ``clk_core`` edges
       (7.75 ns). Register end: at once, through its own synchronizer
     - 7.75 ns
     - 80 ns: 64 ``clk_core``, 80 ``clk_axi``, 8 ``clk_reg`` cycles
   * - ``rst_axi_n``
     - AXI logic by its second edge (2 ns). Core end: 3 ``clk_core`` edges to
       see the AXI link level and 1 to clear its pointers (5 ns)
     - 5 ns
     - 32 ns: 32 ``clk_axi``, 25.6 ``clk_core``, 3.2 ``clk_reg`` cycles
   * - ``rst_reg_n``
     - register-side logic at its first edge (10 ns). Core end: the level
       registered at that edge, 3 ``clk_core`` edges to see it and 1 to clear
       the handshake (15 ns)
     - 15 ns
     - 80 ns: 8 ``clk_reg``, 64 ``clk_core``, 80 ``clk_axi`` cycles

Each minimum keeps at least five times the time needed. A credit owed by a
receiver is due within two core cycles, so it falls inside a core reset and
is ignored. All clocks run during a reset. The testbench applies each reset
at exactly these lengths, alone and together.

Scan
----

The design is full scan with clock gating. The flops are swapped to scan
flops and stitched into 16 chains after synthesis, and ``scan_out`` is tied to
0 in the RTL.

* No chain mixes clocks, so the core, AXI and register domains have separate
  chains: 14 core chains, one AXI chain and one register chain. The split is
  fixed from the synthesized counts. The routed layout of the frozen RTL
  (signoff_03) has core chains of 1,090 or 1,091 flops, an AXI chain of 548
  and a register chain of 39, 15,852 scan flops in all.
* Chains are balanced within a domain.
* The flops with an asynchronous clear (the reset synchronizers, the two
  link levels and the AXI port valids and readies, 15 in the synthesized
  netlist) are not scan flops and stay out of the chains.
* No chain ends on the first stage of a synchronizer, because that flop can
  go metastable in functional mode and would drive ``scan_out`` directly.
* The clock gates take ``scan_en`` as their test enable.
* In ``shift`` mode ``scan_en`` and ``scan_mode`` are held at 1 by case
  analysis and all clocks run at 10 ns. A core chain of 1,091 flops then
  loads in 10.9 us.
* ``make scan-shift`` traces every chain of the routed netlist from its
  ``scan_in`` to its ``scan_out`` against the flow's chain list and shifts a
  random stream through all chains at once in four states. A chain with an
  odd count of flops inverts, since the scan flops drive only QN.

Floorplan
---------

Outline
~~~~~~~

The outline is a 2:1 rectangle (width ``W = 2H``) with its northeast corner,
``W/4`` by ``2H/5``, taken out for the intersection unit. No cell, wire or
strap of ours enters the notch. The core lies four rows (1.08 um) inside the
outline, so the L-shaped core is a little under ``0.9 W H``.

The RTL is frozen (see *RTL freeze* below), and the outline is fixed from the
measured placed area of the frozen RTL. In the routed layout of signoff_02
(commit e57b9a9) the cells take 12,703 um2 and the macros 9,738 um2, 22,441
um2 in all. We take the smallest ``H``, in steps of 2.7 um, at which that area
is at most 52% of the L-shaped core. The step keeps ``0.6 H`` on whole rows
and ``0.75 W`` on whole sites.

.. list-table::
   :header-rows: 1

   * - ``H``
     - L-shaped core
     - measured area as a share of it
   * - 153.9 um
     - 41,790 um2
     - 53.7%, over the specification's 52%
   * - 156.6 um
     - 43,283 um2
     - 51.8%

The outline is therefore 313.2 by 156.6 um, a bounding box of 49,047 um2 and
44,142 um2 without the notch. The make file passes this height to the
floorplan script (``SVU_HEIGHT``), and the sign-off configuration holds the
die at this size. The floorplan script still estimates the placed area from
the synthesized netlist (scan growth and 15% for repair and clock trees) and
prints the utilization that estimate gives, but it no longer chooses the
height.

.. list-table::
   :header-rows: 1

   * - item
     - plan estimate, 16 banks
     - frozen, 12 banks
   * - cells and macros
     - 19,500 um2 (12,547 of macros)
     - 22,441 um2 (9,738 of macros), measured after routing
   * - L-shaped core
     - 37,500 um2 at 52%
     - 43,283 um2 at 51.8%
   * - height ``H``
     - 144.3 um
     - 156.6 um
   * - width ``W``
     - 288.7 um
     - 313.2 um
   * - notch
     - 72.2 by 57.7 um
     - 78.3 by 62.6 um
   * - bottom arm, full width
     - 288.7 by 86.6 um
     - 313.2 by 94.0 um
   * - top arm, west of the notch
     - 216.5 by 57.7 um
     - 234.9 by 62.6 um

Every band fits at the frozen height (*Band fit*), so the bank arrangement
stays as it is.

The macro areas come from the kit's LEF.

.. list-table::
   :header-rows: 1

   * - macro
     - size
     - count
     - area
   * - ``fakeram_256x64``
     - 16.72 by 42.0 um
     - 12
     - 8,427 um2
   * - ``fakeregfile_128x64``
     - 8.36 by 33.6 um
     - 3
     - 843 um2
   * - ``fakeregfile_64x64``
     - 8.36 by 28.0 um
     - 2
     - 468 um2

Each macro has all its signal pins on its west edge on M4, and blocks M1 to
M4. Macros are placed R0 or MY only. A facing pair has a channel of 10 um
between its pin edges, which carries both macros' pins and the bank-side
registers. A bank alone has a pin channel of 6 um. A register file alone
has 10 um, because it puts over 200 pins on a 34 um edge. Sides without pins
keep a 2 um halo.

Regions
~~~~~~~

.. list-table::
   :header-rows: 1

   * - region
     - content
   * - south band, up to about ``H/4`` (38.9 um)
     - the four pipe slices in port order, each under its ports
   * - middle band, from 38.9 um to the notch (94.0 um)
     - banks ``3p`` and ``3p+1`` of each pipe as a facing pair near its slice,
       the spilled-depth table and the two translation tables between slices
       1 and 2, the fill staging macro at the west
   * - top arm, from 94.0 um to the north edge
     - bank ``3p+2`` of each pipe alone, pipes 0 to 3 from west to east,
       pipe 3's against the notch, and the spill staging macro at the west
   * - west edge
     - a 14 um column for the AXI logic between the edge and the staging
       macros
   * - north edge, west end
     - the register port pins

A bank in the top arm stands with its pins east, and its pin channel
continues the channel of its own pipe's pair, so its wires and bank-side
registers run straight south to the slice. Pipe 3's pair lies under the
notch, so its third bank stands against the notch, and its channel leads into
the gap between the pairs of pipes 2 and 3. The floorplan script refuses a
lone bank whose pin channel a middle-band macro closes, and the placed-layout
check (``make check-floorplan``) asks every bank to face its partner or such
an open channel.

Most traffic stays inside one slice, and borrowed pages cross the gaps
between pairs. At the macro places of route_07, the distance in x plus y
from the middle of a pipe's ports to the middle of a bank's pin edge is
about 70 to 80 um for its pair and 136 to 146 um for its bank in the top arm,
except pipe 3's, at 179 um. A borrowed page is up to about 360 um away.

Band fit
~~~~~~~~

The floorplan script checks each band before it writes the outline.

.. list-table::
   :header-rows: 1

   * - band
     - need
     - frozen outline (``H`` = 156.6 um)
   * - middle band height: a bank and its two halos
     - 42 + 2 × 2 = 46 um
     - 55.1 um, 9.1 um spare
   * - top arm height: a bank and one halo
     - 44 um
     - 61.6 um, 17.6 um spare
   * - south band: pipe logic with repair at most 70% of its area
     - 5,833 um2
     - 11,757 um2, 50% used
   * - middle band and top arm widths: each row of macros with its channels
     - legal positions near the slices
     - both fit

At 12 banks the top arm holds four single banks in place of four pairs, so
its width is no longer the tightest fit. The heights now decide.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - length
     - layers
     - tracks per pin
   * - south
     - 598: four pipes (4 × 149), ``clk_core`` and ``rst_core_n`` in the
       middle
     - 313.2 um
     - M5 (48 nm), M7 (64 nm)
     - (6,525 + 4,894) / 598 = 19.1
   * - west
     - 398: AXI (396), ``clk_axi``, ``rst_axi_n``
     - 115.6 um, from the top of the south band to the north edge
     - M4 (48 nm), M6 (64 nm)
     - 10.6
   * - north, west end
     - 75: register port (73), ``clk_reg``, ``rst_reg_n``
     - 48.3 um
     - M5, M7
     - 23.5
   * - east, below the notch
     - 34: ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - 90.9 um
     - M4, M6
     - 97

The traversal pins of each pipe sit in the quarter of the south edge above its
slice, 149 pins on 72 to 74 um. The staging macros stand 14 um in from the
west edge, so M4 is free along the AXI pins.

Power
-----

* Rails on M1 and M2, straps on M5 and M6 every 5.4 um, sparse M7 straps
  every 10.8 um that join M6 to M8, and a mesh on M8 and M9 that carries no
  signal. Each rail has a 1.6 um strap every 5.4 um on M8 and on M9, 30% of
  the layer. M5 straps over each macro join its M4 supply pins.
* The macros take 12 × 3.5 + 5 × 2 = 52 mW at the specification's figures.
  The whole block takes 117.9 mW on the bench workload at the typical corner
  (signoff_03), 2.7 W/mm2 over the outline without the notch. The macros are
  the densest spots, 5.0 W/mm2 for a bank (3.5 mW on 702 um2) and 7.1 to
  8.5 W/mm2 for the small macros.
* The static drop is judged at the typical corner. 3% of 0.7 V is 21 mV per
  rail (18.9 mV if taken at 0.63 V). The specification shares it between
  the block and the parent, since their drops add. Sign-off holds the
  block's own drop, from the feed points down, to the locked 3%, and the
  integration notes give what each rail leaves to the parent.
* The feed points are where the parent's grid lands: a 16 um landing on the
  M9 straps of each rail every 40 um in x and y, 26 landings for VDD and 24
  for VSS on the frozen outline. Until the parent fixes the phase, both
  patterns are centred on the die. The corners of the die then lie up to
  35 um from a landing, so the mesh must carry each landing's current that
  far. With half the M8 and M9 cover the VSS drop was 3.31% at the
  north-west corner (signoff_02); with the present mesh it is 2.18% there,
  and VDD 1.31% (signoff_03).

Vt mix and routing layers
-------------------------

* LVT cells are used without limit and SLVT cells for at most 25% of the
  cells, on the critical paths. The clock gate is the kit's LVT integrated
  clock gate, like the flops and the clock trees. The placed layout has 4.1%
  SLVT cells (signoff_03).
* Signals route on M1 to M7. M8 and M9 carry power only. Pins are on M4 to
  M7.

Cell estimate
-------------

.. list-table::
   :header-rows: 1

   * - unit
     - cells
   * - context state, 4 × 32 contexts of 52 bits
     - 6,700 flops, about 19,000 cells with read muxes
   * - crossbar and bank-side registers
     - 9,000
   * - allocator
     - 3,500
   * - spill/fill, AXI and staging pointers
     - 4,000
   * - front end, arbitration, responses
     - 3,000
   * - translation queues and registers
     - 2,500
   * - synthesized total
     - about 41,000, and about 51,000 placed with scan, tree and repair

The context state is larger than first planned, because its fields count 52
bits and not 44. Macros take 12,547 um2 and placed cells about 7,000 um2.

Measured counts
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - 16 banks (place_05)
     - 12 banks, frozen RTL (signoff_03)
   * - synthesized cells
     - 66,811
     - 62,914
   * - registers
     - 16,712
     - 15,919
   * - synthesized cell area
     - 10,356 um2
     - not recorded
   * - placed cells
     - 75,697
     - 77,627 with taps, at placement (``make check-floorplan``)
   * - cells after routing
     - not run
     - 83,108, 12,638 um2
   * - macros
     - 21, 12,547 um2
     - 17, 9,738 um2

The counts are far above the estimate for three reasons.

* Registers. The netlists hold about 16,300 to 16,700 registers, where the
  estimate was built around some 6,700 flops of context state. The context
  state alone takes 62 bits a context in the control units, and the pipeline,
  crossbar, bank-side and queue registers come on top.
* Inverters. Every ASAP7 flop with a scan twin drives only QN, and the
  registers keep their polarity for the equivalence check, so most registers
  carry an inverter (18,100 inverters beside 16,922 registers at the first
  synthesis, place_01).
* Hold buffers. Repair added 11,977 hold buffers at the clock trees and at
  global routing (route_07). Many sit on scan paths, because the chains link
  neighbouring flops directly and the flow leaves ``scan_en`` free so that
  shift paths are repaired too.

The figures of earlier 12-bank runs were made on the RTL named in their
records. The frozen RTL's counts above come from signoff_03.

RTL freeze
----------

The RTL is frozen from commit 1655eb2 on. Its last changes came from the
four-state reset check, which found ``rsp_empty`` and ``rsp_error`` unknown
whenever no response was out and ``axi_wlast`` unknown for one edge at
power-up. Both now come from cleared registers, and the bench and the reset
check pass.

From the freeze on:

* Any RTL change needs a reason from a sign-off report, a review finding or
  a failing test, and is listed here with it.
* The allocator serves a fill that a pop waits for ahead of the prefetch
  queues (``fill_page_first`` from the spill engine). The reason is the
  third review's case 3, a forward-progress fault: with the pipes pushing
  without pause, every freed page went to their prefetch queues and the
  waiting pop held until they stopped. The starvation case of
  ``+test=directed`` builds it and bounds the wait (*Interface*, *When
  spills and fills happen*).
* CI runs coverage with the other function checks of the sign-off command,
  against the specification's 90% of lines and of branches. No exclusion is
  used.
* The outline is fixed at 313.2 by 156.6 um (*Outline*).

Kit update
----------

After sign-off the kit withdraws the xp33 drive of all AOI and OAI cells and
all SLVT flops and latches, and raises wire capacitance by 10% on M1 to M3 and
6% on M4 to M7. A script writes changed copies of the kit's Liberty files,
technology LEF and extraction rules under ``build/``. The frozen RTL and
scripts stay as they are. The ECO works on the routed database: it replaces
each banned instance, by function-preserving decomposition where no xp5
cell of the same function exists, turns SLVT flops and latches into LVT,
recovers timing by sizing and buffering in place, and proves the result equal
to the frozen netlist. Outline, pins and macro placement do not move, and the
limits stay the same.

Updated kit copy
~~~~~~~~~~~~~~~~

``make kit`` runs ``scripts/kit_update.py``, which reads the installed
ASAP7 platform and writes the updated copy into ``$(BUILD)/kit``. The
installed kit is never changed and no kit file is committed. The stage is
redone when the script or any of its installed inputs changes.

.. list-table::
   :header-rows: 1

   * - path
     - contents
   * - ``lib/``
     - the 45 Liberty files that the design reads (AO, OA, INVBUF, SEQ and
       SIMPLE for LVT, SLVT and RVT at SS, TT and FF), under their installed
       names and compressed where the installed file is
   * - ``lef/``
     - the technology LEF and the L, SL and R cell LEFs
   * - ``rcx_patterns.rules``
     - the extraction rules that sign-off reads
   * - ``setRC.tcl``
     - the layer RC that ``flow/parasitics.tcl`` sources for estimates
   * - ``withdrawn_cells.txt``
     - every withdrawn cell with its reason, for the banned-cell check
   * - ``notes.txt``
     - counts and decisions of the run

The macro views are not changed and are not copied. The copy leaves out
every view that the design does not read: the SRAM flavour and the
DFFHQNV2X, DFFHQNH2V2X, DFFHQNV4X and DFHV2X views, which hold SLVT flops
too. A flow that reads the copy must not add them from the installed kit.
The installed ``asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120.lib.gz`` is a link to
the 250407 release. The copy keeps the name that the flow reads and the
content behind the link.

Withdrawn cells
~~~~~~~~~~~~~~~

We withdraw the xp33 drive of every and-or-invert cell in every flavour.
This covers AOI* and OAI* and also the compound A2O1A1Ixp33 and
O2A1O1Ixp33, which end in an inversion like the others. A2O1A1I exists only
at xp33, so it is an eighteenth function beside the seventeen listed
above, while O2A1O1I keeps its xp5 cell.

Every SLVT cell that holds a flop, a latch or a state table is withdrawn.
We take the stricter reading for the integrated clock gates and withdraw
the SLVT ICGx* cells too, because each holds an enable latch. SEQ_SLVT
holds no other kind of cell: its DFF*, DFFASRHQNx1, DHL*, DLL*, ICG* and
SDF* cells are all withdrawn, so the three SEQ_SLVT files keep their header
and no cell. They are still written, so that the flow's file lists stay as
they are. No SLVT file of another family holds a sequential cell.

Each cell is removed as its whole ``cell`` group, and its MACRO is removed
from the cell LEF, so that no tool can place it. Every corner loses the
same cells.

.. list-table::
   :header-rows: 1

   * - file, each of SS, TT and FF
     - cells
     - withdrawn
     - kept
   * - AO, each flavour
     - 42
     - 12
     - 30
   * - OA, each flavour
     - 34
     - 13
     - 21
   * - SEQ_SLVT
     - 33
     - 33
     - 0
   * - SEQ_LVT, SEQ_RVT
     - 33
     - 0
     - 33
   * - INVBUF, each flavour
     - 37
     - 0
     - 37
   * - SIMPLE, each flavour
     - 56
     - 0
     - 56
   * - all 45 files
     - 1,818
     - 324
     - 1,494

The cell LEFs lose 25 MACROs each for L and R (212 to 187) and 58 for SL
(212 to 154), 108 cell names in all. The routed netlist of the current
layout holds none of the 108, because the flow already bars every xp drive
and every SLVT flop and latch. The ECO therefore has no banned instance to
replace, and its work is the recovery of the added wire capacitance.

Wire capacitance
~~~~~~~~~~~~~~~~

Each row of an OVER, UNDER, OVERUNDER or DIAGUNDER table in the extraction
rules gives the distance, the coupling capacitance, the fringe capacitance
and the resistance. We scale the two capacitance columns of every table of
Metal 1 to 7 and leave the distance and resistance columns as they are.

* A table that couples a layer of M1 to M3 with a layer of M4 to M7 takes
  the larger factor, 1.10, for both of its columns. For example, Metal 3
  UNDER 4, Metal 4 OVER 3 and Metal 4 OVER 3 UNDER 5 all take 1.10.
* Coupling to the substrate (layer 0), M8, M9 or the pad layer takes the
  factor of the wire's own layer, so Metal 7 UNDER 8 takes 1.06.
* RESOVER tables hold two spacings and a resistance, and stay unchanged.
* The tables of Metal 8 to 10 stay unchanged. Those wires carry only power,
  and the capacitance that a signal wire sees to them is in the signal
  layer's own tables.

This scales 2,088 values by 1.10 and 962 by 1.06.

In ``setRC.tcl`` the layer capacitance of M1 to M3 is scaled by 1.10 and
that of M4 to M7 by 1.06. The ``set_wire_rc`` averages for signal and clock
mix both groups, so we take the stricter factor, 1.10, for both.
``flow/parasitics.tcl`` then sets the clock wires to M5's own figure, which
is 1.06 higher. Resistance is unchanged.

The installed technology LEF gives no wire capacitance. We add
``CAPACITANCE CPERSQDIST`` to M1 to M7, computed as the updated
``setRC.tcl`` capacitance over the layer's minimum width, so that a tool
that reads capacitance from the LEF sees the updated figure. OpenROAD uses
the LEF figure only for a layer that ``set_layer_rc`` leaves without one,
so the flow's own estimates do not change by it. M1 keeps the near-zero
figure that ``setRC.tcl`` gives it, and M8, M9 and the pad layer stay
without capacitance.

We extracted the frozen routed layout once with the installed rules and
once with the updated rules and LEFs, in OpenRCX. The
total wire capacitance rose by 8.0%, every net but three rose by 6% to
10%, and the total resistance was unchanged. The three other nets are
below 8 fF, and the largest of them rose by 16%. We did not look into
their cause. This run is not part of the check.

Check
~~~~~

``make kit-check`` runs ``scripts/kit_check.py`` on the copy against the
installed kit. It takes about 8 s on two processes and can run in CI. It
builds the list of withdrawn cells from the installed files by its own
rules, apart from the update script, and checks the following:

* Every Liberty copy parses as one library of closed groups, and its cell
  count agrees with a plain count of ``cell`` groups.
* The flops, latches and clock gates found by name are exactly the cells
  with a state group.
* The withdrawn cells of every file match the list, and every corner
  withdraws the same cells.
* Every other cell and the library header are byte for byte the installed
  ones.
* No withdrawn name is left anywhere in the Liberty and LEF copies.
* OpenSTA reads the AO and SEQ SLVT SS copies, finds no withdrawn cell and
  reports a kept one.
* The cell LEFs lose exactly the withdrawn MACROs and keep the rest
  unchanged, and OpenROAD reads every LEF copy without a warning.
* In ``setRC.tcl``, the technology LEF and the extraction rules, every
  changed value stands at 1.10 or 1.06 of the installed one and every other
  value at 1.00, within 1 part in 10\ :sup:`6`.

``make kit-check-bad`` runs the check on a small hand-written kit and copy
in ``tests/cases/kit_bad/``. All 14 checks must fail there, with exactly the
failures listed in ``tests/cases/kit_check_bad.fails``.

ECO
~~~

``make eco`` runs ``eco/eco.tcl`` in the router on the frozen
``6_final.odb`` and writes the ECO database, DEF, netlist and GDS into
``$(BUILD)/eco/results``. The frozen database and its scripts are read and
never written, so ``make final`` still rebuilds the frozen level. Timing
reads only the updated Liberty and the updated extraction rules, and the
flow's GDS step streams the result with the updated LEFs. The frozen
database carries the installed cell abstracts, which are equal to the
updated ones for every cell that remains, and sign-off reads the result
against the updated LEFs.

#. The frozen layout is extracted with the updated rules and timed at the
   slow and fast corners with 5% OCV and the frozen flow's constraints,
   which keep the 18 ps hold uncertainty at the macro clock pins.
#. Fillers are removed and an incremental global route is opened.
#. Every withdrawn instance is replaced (``eco/remap.tcl``). An xp33 AOI or
   OAI with a remaining drive of its function is swapped to it, the other
   functions are rebuilt from an AO or OA cell and an inverter or from a
   NAND or NOR of AND and OR terms, and SLVT flops, latches and clock gates
   become their LVT twins. ``make eco-remap-test`` runs this on one instance
   of each withdrawn function and the equivalence checker proves the result
   equal.
#. ``repair_design``, then ``repair_timing`` for setup with a 20 ps margin
   and without pin swaps, then for hold with no margin beyond the
   constraints. The frozen flow's bar list holds, so no RVT, xp or SLVT
   sequential cell is added.
#. Every unchanged cell is locked while the placer legalizes, so only new
   and resized cells move.
#. Every net on a new, resized or moved cell loses its wires, the
   incremental global route is closed, and the router routes those nets
   again. Fillers are placed and the supply is connected.

``make eco-equiv`` proves the ECO netlist equal to the frozen routed
netlist register by register. ``make eco-check`` finds no withdrawn cell in
the ECO netlist and DEF and holds the macro places and orientations and
the die to the frozen layout, and ``make eco-changes`` lists the changed
instances and nets. The sign-off configuration ``signoff/svu_eco.toml``
includes the same locked limits and the frozen level's common entries,
reads the updated kit, compares the ECO netlist with the frozen one, and
keeps ports, logic, pins, pin order and outline in its ``[frozen]`` table.

Speed grade at 1.0 GHz
----------------------

``svu_1g`` is the same block for a faster part: the RTL of release 1.0
(12 banks, 17 macros) with ``clk_core`` at 1,000 ps, built from synthesis
on the updated kit. It drops into the place of ``svu`` in the parent, so
its outline, pins and pin order are those of ``svu``.

Budgets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - ``svu``
     - ``svu_1g``
   * - ``clk_core`` period
     - 1,250 ps
     - 1,000 ps
   * - setup uncertainty of ``clk_core``
     - 37.5 ps
     - 30 ps
   * - traversal and core scan ports, outside the block
     - 500 ps
     - 400 ps
   * - core reset release, AXI and register levels into the core, register
       fields
     - 1,250 ps
     - 1,000 ps
   * - ``clk_axi``, ``clk_reg``, shift
     - 1.0 ns, 10 ns, 10 ns
     - as ``svu``
   * - macro power for IR
     - 3.5 and 2.0 mW
     - 4.4 and 2.5 mW
   * - IR drop limit
     - 3%
     - 2.17% (VSS), and the project holds VDD to 1.31%
   * - kit
     - installed
     - updated (``make kit``)

The constraints are those of ``svu``. ``constraints/svu_1g_func.sdc`` and
``constraints/svu_1g_shift.sdc`` set the core period and read the shared
files, which derive from it the uncertainty, the port budgets and every
bound that stands for one core period. ``svu`` reads the shared files with
the period at 1,250 ps, and synthesizes to the same netlist as from the
files of release 1.0.

Build
~~~~~

``make final-1g`` writes into ``build/svu_1g``: synthesis against the
updated kit's Liberty at SS, then the flow of ``svu`` with the updated
kit's Liberty, cell and technology LEFs, extraction rules and layer RC
(``flow/parasitics_1g.tcl``). The bar list of ``svu`` holds, so the
layout has no withdrawn cell (``make withdrawn-1g`` checks both
netlists). The floorplan script gives the grade the outline, pins and
macro places of ``svu``. The grade's flow runs at 6 threads beside the
frozen flow's 8, and 6 and 8 threads give the same routed layout.

Closure
~~~~~~~

The plan's means, in order, were synthesis at the grade's clock, SLVT
combinational cells on the critical paths, macro places and placement
guides, clock latency toward the port and macro registers, and repair.
Synthesis at 1.0 GHz left one part short at placement (the table landing
forwarded into stage C of pipe 1, -24.6 ps), and the flow's repair closed
it (``runs/grade_03.rst``). SLVT cells are 8.8% of the placed cells. No
macro moved, no placement guide or clock latency was added, and no RTL
change was made.

The flow's floorplan step repairs setup before any stage has read the bar
list, which at 800 MHz had nothing to repair. At 1.0 GHz it put about
27,000 RVT and xp cells into the first layouts, so
``flow/footprint_1g.tcl`` applies the bar list first.

The last violation is fixed by an ECO stage on the routed database
(``flow/eco_1g.tcl``, ``make eco-final-1g``). The flow's setup repair can
merge a port's input buffer into the logic behind it, which sign-off's
``electrical`` check fails, so the stage gives every such input port its
buffer back, legalizes only the new cells and routes the touched nets
again. On the final layout this was ``axi_rdata[6]``.

.. image:: layout_1g.png
   :width: 600

The picture is the grade after its ECO stage (``runs/grade_03.rst``), drawn
by ``flow/layout_image.py`` in the same way as the README's picture of
``svu``. Outline, pins and macro places are those of ``svu``. The placer
put the pipes' logic elsewhere than in 1.0, with much of pipe 2 in the top
arm. No placement guide was used, because
timing closed without one.

Power
~~~~~

At 1.0 GHz the block takes about 146 mW on the bench workload at the
typical corner. On the grid of ``svu`` the register files were the worst
points of both rails (VSS 2.52%, VDD 1.51%), with their loss in the stack
above their M4 pins. ``flow/pdn_1g.tcl`` keeps the grid of ``svu``, with
its feed points and its M8 and M9 straps, and puts the five register files
on a grid of their own: M5 straps every 1.08 um, and M6 and M7 straps every
2.7 um that join them to the M8 mesh. The drop then fell to VSS 1.63% and
VDD 1.27% (``runs/grade_02.rst``).

Verification
~~~~~~~~~~~~

The locked bench passes on the grade's RTL, which is that of ``svu``. It
runs ``clk_axi`` at a fixed phase and sizes resets in core cycles, so
``tb/svu_1g_tb.sv`` runs the crossings with ``clk_axi`` at 1.004 ns against
``clk_core`` at 1.0 ns, so that their phase drifts, and applies each reset
at its minimum in ns (``make grade-bench``). Scan shift, the four-state
reset check of the netlist, the floorplan check and the equivalence of the
placed netlist with the RTL run on the grade too.

Derivative with 16 page banks
-----------------------------

Releases 1.0 and 1.1 carry 12 page banks, the low end of the range that the
specification accepts, because that count came nearest the cell estimate
(*Sizes*). A part for deeper scenes needs more of each stack on chip, so the
derivative ``svu_b16`` has the 16 banks and 21 macros that the
specification planned. It is otherwise the 800 MHz block, built on the
updated kit in an outline of its own. The top cell stays ``svu``, as in
every level, and the derivative goes into a different part from the
released levels.

Targets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - ``svu``
     - ``svu_b16``
   * - RTL
     - release 1.0, ``NUM_BANKS`` = 12
     - release 1.0 with ``NUM_BANKS`` = 16, so 512 pages, a 512-bit free
       bitmap and four home banks a pipe (``bank[3:2]`` equal to ``p``)
   * - macros
     - 12 ``fakeram_256x64``, 3 ``fakeregfile_128x64``, 2
       ``fakeregfile_64x64``
     - 16, 3 and 2 of the same, 21 in all
   * - kit
     - installed
     - updated (``make kit``), synthesized from the RTL and not taken as an
       ECO
   * - clocks, modes, port budgets, Vt mix, routing layers
     - *Clocks and timing budgets*, *Vt mix and routing layers*
     - as ``svu``
   * - IR drop limit
     - 3% per rail
     - 3% per rail, with 3.5 mW per bank and 2 mW per smaller macro
   * - outline
     - 313.2 by 156.6 um
     - 2:1 with the notch (``W/4`` by ``2H/5``), fixed from its own first
       routed layout (*Outline* below)
   * - pins
     - *Pins*
     - the edges, order and layers of ``svu``, spread over the longer edges

The bar list of ``svu`` holds, so that the layout contains no withdrawn
cell.

Build
~~~~~

The sign-off bench instantiates ``svu`` without parameters and may not
override them, so the bank count reaches the derivative through a design
description of its own. ``make design-b16`` writes a copy of the released
top to ``build/svu_b16/rtl/svu.sv`` with ``rtl/svu_b16.patch`` applied,
which changes only the default of ``NUM_BANKS``. It then writes
``build/svu_b16/design.json``, which is ``design.json`` with that copy in
place of ``rtl/svu.sv``. The released RTL files are not edited. Synthesis
runs at 800 MHz against the updated kit, and the layout uses the updated
kit's flow of the grade, both in ``build/svu_b16``.

The bench passes at 16 banks, and its workload figure rises with the bank
count (*Test plan*, section *Figures*).

Sizes
~~~~~

Trial synthesis at 16 banks gave 66,811 cells and 10,356 um2 (place_05, on
the installed kit and an earlier RTL), against 62,681 cells and 9,813 um2 at
12 banks (place_06). The logic is therefore about 6% larger. We scale the
routed ``svu`` (about 12,700 um2 of cells and 83,800 placed cells) by that
share.

.. list-table::
   :header-rows: 1

   * - figure
     - estimate
   * - placed cells
     - about 89,000, against a cells ceiling of 180,000
   * - cell area after routing
     - about 13,400 um2
   * - macro area
     - 12,547 um2
   * - L-shaped core at 52%
     - about 49,900 um2
   * - outline
     - ``H`` about 168 um, ``W`` about 336 um
   * - power at TT
     - about 136 mW, of which 66 mW in the macros and about 70 mW in the
       logic

Outline
~~~~~~~

The outline keeps the shape of ``svu``, a 2:1 rectangle with its northeast
corner, ``W/4`` by ``2H/5``, taken out for the intersection unit. The first
layouts use 334.8 by 167.4 um (``B16_HEIGHT``), the size at which the
16-bank placement of place_05 fitted every band. The outline is fixed once,
from the measured cell and macro area of the derivative's first routed
layout. We take the smallest ``H``, in the 2.7 um steps used for ``svu``, at
which that area is at most 52% of the L-shaped core, and the outline then
joins the locked limits before closure.

The first routed layout at 334.8 by 167.4 um (``runs/b16_01.rst``) holds
13,644 um2 of logic cells without fill, decap and taps, about 250 um2 more
than the estimate above. With the macros that is 26,191 um2.

.. list-table::
   :header-rows: 1

   * - ``H``
     - L-shaped core
     - measured area as a share of it
   * - 167.4 um
     - 49,522 um2
     - 52.9%, over the specification's 52%
   * - 170.1 um
     - 51,148 um2
     - 51.2%

The outline of ``svu_b16`` is therefore 340.2 by 170.1 um, a bounding box
of 57,868 um2, with the notch from x 255.15 um and y 102.06 um.
``B16_HEIGHT`` defaults to 170.1, and ``signoff/svu_b16.toml`` holds the die
width and height as goals. The outline has since joined the locked limits
as a goal on the die area, 57,867.9 to 57,868.2 um2. The layout at this
outline uses 51.3% of the L-shaped core after routing
(``runs/b16_02.rst``).

Macro places
~~~~~~~~~~~~

At 16 banks each pipe has two facing pairs, where at 12 banks it has one
pair and a lone bank (*Regions*).

* One pair of each pipe stands in the middle band, centred on its slice.
* The second pair of each pipe stands in the top arm, pipes 0 to 3 from west
  to east, with pipe 3's pair beside the notch.
* The translation tables and the spilled-depth table sit between slices 1
  and 2.
* The staging macros and ``svu_axi`` are placed on the west edge.
* ``svu_regs`` sits at the north edge, west of the notch.

The top arm, ``0.75 W`` or about 252 um wide, holds the four pairs (174 um)
and the columns beside them. Borrowed pages cross between the pairs. The
farthest home banks are pipe 3's top pair, about 120 um north and 60 um
west of its slice. That is about 180 um of wire, against 136 to 146 um for
a top-arm bank at 12 banks, and a borrowed page can lie about 400 um away.

Power grid
~~~~~~~~~~

Over the bounding box the power density is about 2.4 W/mm2, as in ``svu``.
The four added banks all go into the top arm, though, whose macro load
rises from about 18 to 32 mW, about half as much again per unit area. Pipe
0's top pair also stands beside the spill staging macro, where ``svu`` has
its worst VSS point. We therefore read the drop on the placed derivative,
with all 21 macros and its grid, before routing, and change the M5 to M8
grid or the macro places there first.

The limit is the specification's 3% per rail and not the share that
``svu_1g`` keeps, because the derivative goes into a new part whose parent
grid is sized from the drop per rail that the integration notes give for
it. The parent's
landing pattern (16 um landings every 40 um, VSS half a pitch off VDD) is
centred on the new die, and the feed points are written from the
derivative's final DEF.

Timing
~~~~~~

On the updated kit at 800 MHz the worst part of ``svu_eco`` keeps +90 ps,
in the spilled-depth table write. Three parts grow at 16 banks:

* The crossbar has a 16:1 read select and eight banks in the top arm.
* The allocator searches 128 pages a group in place of 96.
* The spill engine was the worst part of the 16-bank trial placement
  (+30 ps in place_05, on the installed kit and an earlier RTL).

We record the placed timing per part first and then take the means of the
grade, in the same order (*Closure*). An RTL change comes only after three
physical attempts have failed, and then as a patch to a copy for
``svu_b16`` alone. If that patch adds the spare crossbar stage, it adds it
for every bank. With the stage on the far banks only, a top-arm pop at edge
0 and a middle-band pop of the same pipe at edge 1 would reach the single Y
and O registers together, and one entry would be lost. Every pop then takes
6 cycles, and the credit loop of 8 cycles (10 with a receiver two cycles
late) stays within the 12 credits.

Freezes
~~~~~~~

``svu``, ``svu_eco`` and ``svu_1g`` rebuild exactly as released, and their
RTL files are not edited. The derivative's floorplan, pin and grid settings
are files of its own or parameters of the shared scripts whose defaults
leave the released layouts unchanged, because ``svu_eco`` starts from the
rebuilt database of ``svu``. A clean ``make signoff`` compares every
released level with its record.

Low-power revision
------------------

``svu_lp`` gates what ``svu`` clocks for nothing. At release 1.2 the 22
macro clock pins drew 48.4 of ``svu``'s 118.1 mW, since the kit's SRAM
views charge 1.345 pJ on every clock edge, whatever the enable. Each macro
clock pin gets its own ICGx5 gate, enabled by its port's access in its own
clock, with ``scan_en`` as test enable. An ICGx1 would give 191 ps of slew
into the 25 fF pin at TT. The gate replaces the BUFx6f that hangs each
macro on the register tree, and the 18 ps of hold uncertainty stays on the
macro pins.

At 3.1 operations a cycle each bank is accessed in about a quarter of the
cycles, and the tables and staging macros much less, so we expected the
macro clock power to fall to 8 to 10 mW and the block to reach 75 to 80 mW.
Register groups that change on under 2% of cycles are gated by their whole
load condition, chosen from the per-instance power of the first routed run
(``runs/lp_01.rst``). The revision keeps ``svu``'s outline, pins, macro
places, grid and feed points, and its RTL is a patch on a copy of release
1.0's (``rtl/svu_lp.patch``), so the released levels rebuild unchanged.
