Control units
=============

The control group ``svu_ctrl`` holds the four traversal pipes (``svu_pipe``),
the translation tables (``svu_xlate``), the page allocator
(``svu_allocator``) and the spill and fill engine (``svu_spill``). All of it
runs on ``clk_core`` with the synchronized core reset. These notes describe
how the units are built and how they talk to each other. What is seen at the
ports is specified in the *Interface of the stack virtualization unit*, and
the architecture is the one of the *Plan of the stack virtualization unit*.

Pipe
----

Each pipe owns 32 contexts and runs the stages A, C, R, X, M, Y and O of the
plan.

* Stage A holds the request in the port register. A second register catches
  a request while stage C holds, so ``req_ready`` is the registered inverse of
  that register's valid bit. While the request enters A we decode its context
  into a one-hot select and flag a wrong pipe.
* Stage C reads the context state with the one-hot select (an AND-OR of 32),
  decides the operation and writes the new state back at the end of the same
  cycle. Because the write-back is in the same cycle, the next operation
  reads the flops directly, and the only bypass into C is the landing of a
  second page (below).
* Stage R is the bank request register, with a skid register behind it.
  Stage C may proceed whenever the skid register is empty, so the grant of
  the arbiters never reaches stage C.
* A pop leaves R with a tag (context, empty, error, bank read) that moves
  through X, M and Y beside its bank access. At Y the tag meets ``brsp_data``
  and the response register O is loaded. Pops that need no bank access
  (empty stack, wrong pipe) go through R and the tag stages as well, so the
  responses of a pipe leave in acceptance order.

A pop accepted at edge 0 is in C during cycle 0, in R at edge 1, taken at
edge 2 and answered from O after edge 5. Credits are counted in the pipe
(12 at reset) and taken when a pop leaves stage C. ``req_ready``,
``rsp_valid``, ``rsp_empty`` and ``rsp_error`` are gated with the core reset,
which asserts asynchronously, so the port is closed from the first moment of
a reset and not only from the next edge.

Context state
~~~~~~~~~~~~~

Each context keeps 62 bits in flops, in two register groups with a clock gate
each. The second-page group (``second``, ``second_valid``,
``refill_pending``) is written by the operation in C on that context or by a
page landing. The stack group holds every other field and is written from one
bus, which carries the new state of stage C or, in a cycle with a side event
of the spill engine, the side event's result. The stack flops therefore need
no hold multiplexer, and only the small second-page group has one. Each gate
also opens on ``reset_q``, a register of the reset in the pipe, so the reset
reaches every context at its second edge (DR-9). A reset asserted near an
edge therefore cannot change a gate enable inside a cycle.

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - meaning
   * - ``empty``
     - 1
     - the stack holds no entry
   * - ``top_index``
     - 10
     - logical page of the top entry
   * - ``fill``
     - 3
     - offset of the top entry in its page
   * - ``top``
     - 9
     - physical page of the top entry
   * - ``second``, ``second_valid``
     - 10
     - physical page of logical page ``top_index - 1``
   * - ``spare``, ``spare_valid``
     - 10
     - the last page emptied by pops
   * - ``resident``
     - 4
     - pages on chip, 0 to 8, a fill in flight included
   * - ``lost_top``, ``lost_valid``
     - 14
     - highest position lost by a failed fill (watermark less one)
   * - ``refill_pending``
     - 1
     - a refill of the second page is queued

The depth is ``8 * top_index + fill + 1``, so the boundary tests are tests of
``fill`` alone. The ring slot of logical page ``k`` is ``k mod 8``. The
spilled depth ``S`` (pages in memory) lives in the spilled-depth table of the
spill engine, and the oldest page on chip is logical page ``S``. The spill and
fill flags of the plan are kept in the spill engine, which is their only
reader.

Operations in stage C
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - operation
     - test
     - bank access
     - state change
   * - push
     - ``fill`` below 7
     - write ``top``, offset ``fill + 1``
     - ``fill + 1``
   * - push crossing
     - stack empty or ``fill`` is 7
     - write the new page, offset 0
     - the spare (else the prefetched page) becomes ``top``, the old top
       becomes ``second``, ``resident + 1``, and a prefetched page is written
       to its table slot
   * - pop
     - ``fill`` above 0
     - read ``top``, offset ``fill``
     - ``fill - 1``
   * - pop crossing
     - ``fill`` is 0
     - read ``top``, offset 0
     - ``second`` becomes ``top``, the old top becomes the spare (an older
       spare is freed), ``resident - 1``
   * - push at 8,192 entries
     - ``top_index`` 1023 and ``fill`` 7
     - none
     - none, STATUS.OVERFLOW
   * - wrong pipe
     - ``ctx[6:5]`` differs from the pipe
     - none
     - none, STATUS.WRONG_PIPE, a pop is answered with ``rsp_error``

The spare always belongs to logical page ``top_index + 1``, and its slot still
holds it, because no fill or push can write that slot while the spare is
held. A push crossing that takes the spare back therefore writes no slot, and
a stack moving across one boundary makes no table traffic at all.

A pop is answered with ``rsp_error`` when ``lost_valid`` is set and
``lost_top`` equals the position popped. Since the watermark never lies above
the depth, this is the same as the specification's test of the position
against the watermark, and the pop then lowers ``lost_top`` to the new top
position.

Stalls
~~~~~~

The operation in C holds the pipe, and keeps its credit and its place, when
any of these hold.

* A side event of the spill engine arrives for the pipe in this cycle. The
  side event takes the stack bus, and the operation reads its result in the
  next cycle. Side events come two or three per spilled or filled page, so
  this costs little.
* The skid register of stage R is full.
* A pop has no credit.
* A push crossing finds no spare and no prefetched page, eight pages on chip
  (the ring slot still holds the oldest page), or no room in its table queue.
* A pop crossing finds no second page. With two or more pages on chip the
  refill is issued, or already queued. With one page on chip the page is in
  memory, and the pipe reports the context to the spill engine as waiting
  for a fill.

Second page refill and landings
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A refill read of logical page ``top_index - 1`` is issued by a pop that leaves
the top page with four entries or fewer, or by a pop crossing that waits,
when the second page is invalid, two or more pages are on chip and no refill
of the context is queued. The table answers with a landing that carries the
context, the logical page and the page read (valid only if the slot holds
that logical page). A fill also ends with a landing.

A landing sets the second page if the context still has its top at that
logical page plus one and no second page. Otherwise it is dropped (DR-2).
Every landing clears ``refill_pending``. A landing for the context in C is
applied by C itself, and a pop crossing in that cycle moves the landed page
up at once.

Translation tables
------------------

The two tables (``g_table[t].u_ram``) hold the ring slots of even and odd
parity. A row is a context, and a 64-bit row holds four 16-bit slots.

.. list-table::
   :header-rows: 1

   * - slot bits
     - content
   * - 15
     - valid
   * - 14:9
     - bits 5:0 of the logical page held (tag)
   * - 8:0
     - physical page

A read returns a valid page only if the valid bit is set and the tag matches
the logical page asked for. Stale slots of pages popped or spilled therefore
never come back as good, and the tables need no clearing at reset.

Each pipe has one in-order queue of six requests in front of the tables,
shared by the pipe and by the spill engine for that pipe's contexts. A
request is a refill read, a page write of a push crossing, a victim read, a
slot clear or a fill write. Each cycle every table serves one read and one
write, chosen among the queue heads by rotating priority, and a queue sends
at most one request a cycle. Since a context belongs to one pipe, all
requests of a context pass through one queue in order, so a read always sees
every earlier write of its context and no forwarding between queued writes
and reads is needed. This replaces the plan's queue of four per table port.

The room signal of a queue is a register, so that the queue's adder stays out
of stage C and of the spill engine. It cannot see the requests that the pipe
and the spill engine decide in the same cycle, so while it is given it counts
one more request from each of them. The room for the next cycle is given when
the entries then queued, plus two if the room is given now, number four or
fewer. With six entries a single request does not close the room, and the
queue never overflows.

Read results are registered and sent to the pipe as landings, or to the spill
engine as the victim page. ``refills_idle`` tells the spill engine that a pipe
has no refill on its way: none in the pipe's request register, in the queue,
at the table or in the landing register.

Allocator
---------

The free bitmap holds one flop per page (``NUM_BANKS * 32``), set at reset.
Home group ``g`` holds banks ``floor(g * NUM_BANKS / 4)`` up to the first bank
of group ``g + 1``. Each group finds its lowest free page, which goes to its
own pipe, and its highest free page, which goes to one borrower or to the fill
port.

* A pipe whose two-page queue has room takes a page from its home group at
  one page a cycle.
* With its home group empty it borrows from the next group (``g + 1``,
  ``g + 2``, ``g + 3``) whose highest free page is left over, and of several
  borrowers of one group the lowest pipe goes first.
* A fill that a pop waits for comes first. While its request is open no
  prefetch queue takes a page, so the first page that is free goes to the
  fill, whatever the other pipes push. Pipes lose at most the one cycle in
  which the fill takes its page, since in every other cycle of the wait no
  page is free. The wait is then one spill that frees a page and one fill,
  about 90 cycles with a memory that answers within a few cycles
  (``+test=directed`` measures 83), well within the bound of the
  *Interface*.
* Any other fill request takes a leftover highest page only where no pipe
  borrows, so pipe allocations win over it. The granted page is held by the
  spill engine until its fill starts.
* Frees come from each pipe (an older spare dropped by a pop crossing) and
  from the spill engine (spilled pages, reclaimed spares and unused fill
  pages).

The free count ``free_count`` is the bitmap's count of free pages plus the
page that the spill engine frees in the same cycle, since the engine has
already dropped that page from its own state. It therefore holds every page
freed or taken in earlier cycles. The picks of a cycle reach the running
count one cycle late, which keeps the search out of its adder, and are taken
off again at the port. To keep an adder off the port as well, the seven
values that the port can give (one for each number of picks, and one more
for the engine's free) are registered ahead in ``count_ahead``, and the port
is a select (``port_pick``).

Spill and fill engine
---------------------

The engine keeps a busy flag (a spill or fill in flight, cancelled spills
included) and a spilled flag (pages in memory) per context, 8 spill slots and
8 fill slots, and the spilled-depth table ``u_depth_ram``. Bits 9:0 of a
table row hold ``S`` of the context. The table is read only while the
spilled flag is set, so it needs no clearing at reset either.

Choice
~~~~~~

One setup at a time picks the next action, in this order. The candidates of
the first action that has any are registered as an offer, and in the next
cycle the round robin picks one of them and checks it against the current
flags of the pipes before the choice is taken. Every compare with a
threshold reads the free count of its own cycle.

1. Fill of a context whose pop waits for its page in memory, only while a
   page is held and a fill slot is free.
2. Own spill: a context with seven or more pages on chip and not busy. It is
   checked again until its spill takes effect (*Spill*).
3. While spilling is wanted, reclaim of a spare page.
4. While spilling is wanted, a victim with four or more pages on chip, round
   robin. It is checked again until its spill takes effect (*Spill*).
5. While spilling is wanted, a victim with three pages on chip, only when no
   page is free, no context has four, and a pipe waits for a page directly or
   through a waiting fill.
6. Fill of a context with pages in memory and two or fewer on chip, only
   while a page is held, a fill slot is free and the free count, without the
   held page, is at least SPILL_LOW.

Spilling is wanted from the moment the free count falls below SPILL_LOW
until the free count plus the spills in flight that are neither cancelled
nor held reaches SPILL_HIGH. It is also wanted, whatever the thresholds, in every
cycle in which a pipe waits for a page or a fill asks for one while no page
is free. In the grant cycle the fill's request is still up but the count no
longer holds the granted page, so that cycle does not count as a wait. Both
waits are levels, so a spill whose page goes to another pipe
leaves spilling wanted. A fill may start only when the engine holds a page
from the allocator, so a waiting fill without a page is no candidate and the
later choices are offered. A held page that no fill can use is returned.

With the free count exactly at SPILL_LOW and a fill candidate that no pop
waits for, the engine takes a page, finds the count below SPILL_LOW and
returns the page, and repeats this while nothing else changes. Each dip
below SPILL_LOW makes spilling wanted up to SPILL_HIGH, as any other dip
does, so contexts with four or more pages can be spilled until then. The
loop itself makes no AXI traffic, and it moves no page twice. ``svu``,
``svu_eco``, ``svu_1g``, ``svu_b16`` and ``svu_lp`` keep this loop.

Fill request in ``svu_lp_meco``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The metal-only ECO on ``svu_lp`` changes only the request for the page of a
fill. A page is requested for a fill of choice 6 only while the free count
is above SPILL_LOW, so that the count is still at least SPILL_LOW once the
page is taken. A waiting fill (choice 1) asks as before, and so does any
fill while SPILL_LOW is 0, since the count cannot fall below 0 and the
specification lets a fill start at any count then. The held-page and choice
conditions are unchanged. An idle unit at SPILL_LOW therefore leaves its
pages where they are, and a context left at two or fewer pages on chip is
filled when its pop arrives, as a waiting fill.

One rare case is left (DR-32). The free count holds every pick of earlier
cycles, but the request and the grant are registered. At SPILL_LOW + 1 a
page taken by a pipe's prefetch in the cycle of the request's compare or in
the grant cycle lands the count at SPILL_LOW - 1 together with the fill's
page, and a SPILL_LOW write between request and grant does the same. Either
starts one spilling episode of up to SPILL_HIGH - SPILL_LOW + 1 pages,
which does not repeat. Closing it needs the picks of those two cycles in the
compare, which a metal-only change cannot add.

Spill
~~~~~

#. Setup marks the context busy, reads ``S`` from the depth table, opens a
   spill slot with the context and ``S``, and queues a victim read of slot
   ``S mod 8``.
#. With a valid victim page the slot waits for the bank copy, which reads
   the 8 entries through requester 4 and writes them to the spill staging
   macro in the order the reads were taken. A cancelled spill skips its
   copy, unless the copy has started.
#. The write burst is offered as ``spill_cmd``, with the address built from
   the current SPILL_BASE of the pipe. The specification lets SPILL_BASE
   change only while the pipe has no page in memory or in flight, so this is
   the base the spill started with. A cancelled spill is finished here
   without a burst.
#. An error response sets STATUS.SPILL_ERROR and finishes the spill with the
   page kept on chip. The own-spill condition is a level, so the context is
   spilled again later. An OKAY response to a cancelled spill finishes it.
#. After an OKAY the slot clear waits until the pipe has no refill queued,
   and new refills of that pipe are held meanwhile. The engine then queues
   the slot clear, frees the page, tells the pipe that a page left the ring,
   writes ``S + 1`` to the depth table and sets the spilled flag, all in one
   cycle.

A spill slot records whether its context was chosen at four or more pages,
by choice 2 or 4 (``four_needed``), and such a spill is checked again in
every cycle. Once pops leave its context with three pages on chip, the spill
is cancelled if its write burst has not gone out. After the burst a cancel
would not do, because the page would be written a second time when the
context is spilled again. The slot then holds its clear (``held``) until the
context has four pages again, a pipe or fill waits for a page, or every
spill slot is in use. A held slot leaves its page on chip, so it does not
count towards SPILL_HIGH, and an idle unit below SPILL_LOW goes on spilling
other contexts. When the hold ends the page is freed, which can take the free
count past SPILL_HIGH. A pop that reaches the page meanwhile cancels the
spill through its refill, as for any spill, and the clear then frees
nothing. Three-page victims (choice 5) are not checked again.

Fill
~~~~

#. Setup marks the context busy, reads ``S``, writes ``S - 1`` to the depth
   table, tells the pipe that a page is on chip (the ring slot is reserved),
   and opens a fill slot with the held page and logical page ``S - 1``.
#. The read burst is offered as ``fill_cmd``. Its done pulse moves the slot
   to the bank copy, which reads each entry from the fill staging macro and
   writes it to the bank through requester 4. Staging reads run ahead of the
   bank writes, with one entry held while a write waits for its grant, so a
   page takes 16 cycles when the bank is free.
#. After the copy a failed fill first raises the context's watermark to
   ``8 * (S - 1) + 8`` (side event), and then the fill write of the slot is
   queued. Its landing gives the pipe its page.

A fill goes on once chosen, whatever later pushes or pops do, so it may land
with three or more pages of its context on chip. A fill slot is marked
``waited`` when a pop waits for its page: at choice 1, when the pipe's
``fill_wait`` names the context, or when a refill of the page lands without
it, which marks a background fill that a pop has reached.

The bank copy, the burst commands, the slot clears and the landings each
serve the slots round robin, so a steady stream of new transfers cannot
starve an older one. The bank copy and the landing take marked fill slots
first (``waited_pick``). Otherwise the bank copy alternates between fills and
spills when both wait, except that spill copies go first while a pop waits
for a fill that has a free fill slot but no page, since one of the spills may
free that page. Without a free fill slot the fills keep their turns, because
only a fill that lands frees a slot. No fill slot is kept back for a waiting
fill, and none can be taken over, since the AXI ID is the slot and an ID has
at most one read outstanding. A pop whose fill finds all eight slots held by
background fills therefore waits until the first of them has landed, as the
interface's bound allows.

While the pipes use its bank, each of the 8 bank accesses of a page copy
waits up to 16 cycles for its grant, so a copy takes up to
8 * (16 + 1) + 2 = 138 cycles.

Side events
~~~~~~~~~~~

The engine sends one side event a cycle to one pipe, from a register, and
the pipe registers it again before use, because its valid bit selects the
stack bus of all 32 contexts. A spilled page therefore leaves the pipe's count
three cycles after the clear is decided, and the engine keeps the context busy
until then. Without that, a choice in between could see the old count and take
a three-page victim whose oldest page is already the second page.

.. list-table::
   :header-rows: 1

   * - event
     - effect in the pipe
   * - fill start
     - ``resident + 1``
   * - spill done
     - ``resident - 1``
   * - lost
     - ``lost_top`` raised to the last position of the failed page
   * - reclaim
     - the spare is dropped and returned if it has no bank request waiting
       in R, and the answer comes back one cycle later

Core reset
----------

The pipe ports close at the moment the core reset asserts (*Pipe*). The
registers behind them take the reset at an edge of ``clk_core``.

* Most registers of the control units clear at the first edge of the reset.
* The context groups and their clock gates take ``reset_q`` and clear at the
  second edge (*Context state*).
* The arbiter, the crossbar and the bank-side registers take ``bank_reset``,
  a register of the core reset in ``svu``, so that a reset near an edge
  changes no grant or bank clock gate inside a cycle.
* The ends of the crossing FIFOs and the register handshake take the reset
  from registers of their own clocks (*Plan of the stack virtualization
  unit*, section *Resets*), so a push or a register access at the edge where
  the reset asserts is done whole or not at all.

Internal interfaces
-------------------

.. list-table::
   :header-rows: 1

   * - from, to
     - signals
     - protocol
   * - allocator, pipe
     - ``alloc_valid``, ``alloc_page``, ``alloc_take``
     - head of the prefetch queue, taken by a push crossing
   * - pipe, allocator
     - ``free_valid``, ``free_page``
     - registered pulse, one page
   * - pipe, tables
     - ``tq_valid``, ``tq_write``, ``tq_ctx``, ``tq_index``, ``tq_page``,
       ``tq_room``
     - registered request, sent only with ``tq_room``
   * - tables, pipe
     - ``land_valid``, ``land_ctx``, ``land_index``, ``land_page``,
       ``land_page_valid``
     - registered landing, one a cycle
   * - engine, tables
     - ``sq_valid``, ``sq_op``, ``sq_ctx``, ``sq_index``, ``sq_page``
     - registered request into the owning pipe's queue, sent only with room
   * - tables, engine
     - ``victim_valid``, ``victim_page``, ``victim_page_valid``,
       ``refills_idle``, the landings with ``land_refill``
     - registered
   * - engine, pipes
     - ``side_valid``, ``side_ctx``, ``side_kind``, ``side_index``,
       ``hold_refill``
     - registered side event, one a cycle
   * - pipe, engine
     - ``reclaim_valid``, ``reclaim_done``, ``reclaim_page``
     - answer to a reclaim, one cycle after it
   * - pipe, engine
     - ``resident_three``, ``resident_four``, ``resident_seven``,
       ``resident_few``, ``spare_held``, ``page_wait``, ``fill_wait``,
       ``fill_wait_ctx``
     - levels per context, registered by the engine
   * - allocator, engine
     - ``fill_page_request``, ``fill_page_first``, ``fill_page_grant``,
       ``fill_page``, ``free_count``
     - level request, with ``fill_page_first`` high while a pop waits for
       a fill, one-cycle grant

Design review rows and second-review cases
------------------------------------------

.. list-table::
   :header-rows: 1

   * - case
     - how the control units handle it
   * - DR-1
     - A context with seven or more pages on chip spills its oldest page ahead
       of every action but a waiting fill, and a push crossing with eight pages
       on chip holds.
   * - DR-2
     - A landing carries its logical page and is dropped unless the top is
       one page above it and the second page is missing. A landing for the
       context in C is applied by C.
   * - DR-3
     - A refill landing with a valid page for a spilled context and slot
       cancels that spill, from the cycle it is chosen. Until the depth
       table is read the engine does not know the victim's ring slot, so
       until the spill slot opens any refill landing with a valid page for
       the context cancels it, and afterwards only one for the victim's
       slot. The slot clear is
       decided only when the pipe has no refill queued, with refills held,
       so no refill can return a page whose free is decided. Victims need
       four pages (three only as in case 5).
   * - DR-4
     - The spare page and its valid bit are context flops, and a push crossing
       takes the spare first.
   * - DR-5
     - Slots alternate between the tables by parity, and a refill goes out
       only when the top page is down to four entries.
   * - DR-7
     - A push at 8,192 entries is dropped and raises STATUS.OVERFLOW.
   * - DR-8
     - Victims need four pages and fills stop above two. A fill that waits for
       a page makes spilling wanted. Fills start only at or above SPILL_LOW
       or for a waiting pop.
   * - DR-9
     - Every context gate opens on the registered reset ``reset_q``.
   * - DR-10
     - The busy flag of a context stays set until the response of its spill
       arrives, cancelled or not, so it has one burst in flight at a time.
   * - DR-14
     - 12 credits per pipe at reset.
   * - case 1
     - A fill counts its page on chip from its start and reserves its slot. A
       push that needs the slot holds until the fill lands and the own spill
       (seven pages or more) frees the oldest page.
   * - case 2
     - The own spill is a level condition checked at each choice, so a spill
       that got an error response is tried again.
   * - case 3
     - The engine acts only on ``axi_link_down`` and the done pulses, which
       are synchronized by the AXI master. While the link is down, bursts in
       flight are marked abandoned. After it rises again each unfinished
       spill is copied again from its bank page and each unfinished fill is
       issued again, except a cancelled spill, which is finished.
   * - case 4
     - A failed fill raises the watermark before its page lands, and pops
       lower it. Spills and fills do not change it.
   * - case 5
     - The three-page victim of choice 5. Its oldest page is neither its top
       nor its second page.
   * - case 6
     - A reclaim is refused while the R or skid register holds a bank request
       to the spare, and the operation in C waits for a cycle while the
       reclaim is applied.

Checks run
----------

* Verilator lint (``-Wall``) of the five units gives one warning, for the
  54 bits of the spilled-depth table that hold nothing.
* The unit testbench passes all eleven runs in Verilator at 12 and at 16
  banks, and in the four-state simulator.
* A smoke bench of ``svu_ctrl`` alone, with the real arbiter, crossbar and
  banks and a simple AXI model with error responses and link drops, passes
  at 16 and 12 banks. At 12 banks it reaches the three-page victims of
  case 5. The smoke bench is not kept in the repository.
* Synthesis of ``svu_ctrl`` alone, with the table macros, gives about 51,800
  cells at 12 banks, of which 13,200 are registers (four pipes of about 7,100
  cells, the spill engine 10,900, the allocator 6,700, the tables and queues
  5,600), and about 54,700 at 16 banks.

The Murphi models of the plan were not run against these units.
