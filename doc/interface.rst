Interface of the stack virtualization unit
==========================================

The unit ``svu`` holds the traversal stacks of the 128 rays in flight in one
ray-tracing core. Four traversal pipes push and pop 64-bit entries on per-ray
stacks, one request per pipe and cycle. Each stack is a chain of 8-entry pages
in on-chip banks. When free pages run low, the oldest pages of deep stacks are
written to memory through an AXI4 master, and they are read back when the
stack shrinks down to them. A request/acknowledge register port sets the spill
addresses and thresholds and reads status and counters.

How the unit is built is described in the *Plan of the stack virtualization
unit*. Here we give only what is seen at its ports and registers.

Stacks and contexts
-------------------

We model the unit as 128 independent stacks, one per context. The context is
the 7-bit field ``ctx`` of a request. Pipe ``p`` owns contexts ``32p`` to
``32p+31``, so ``ctx[6:5]`` of a request on pipe ``p`` must equal ``p``.

* A stack holds 0 to 8,192 entries. Position 0 is the bottom (the first entry
  pushed) and the depth is the number of entries held.
* A push writes its entry at the position equal to the depth and adds one to
  the depth. A pop returns the entry at position depth − 1 and takes one from
  the depth.
* A core reset empties all stacks.
* Where the entries are kept (bank, page, memory) is not visible at the ports,
  apart from the AXI traffic that it causes.

Positions ``8k`` to ``8k+7`` form logical page ``k`` of a stack (``k`` is 0 to
1023). A page that is spilled is written to memory at a fixed address of its
context and logical page, given under *Memory traffic*.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - ports timed on it
   * - ``clk_core``
     - 1.25 ns (800 MHz)
     - ``pipe0_*`` to ``pipe3_*``
   * - ``clk_axi``
     - 1.0 ns (1 GHz)
     - ``axi_*``
   * - ``clk_reg``
     - 10 ns (100 MHz)
     - ``reg_*``

The three clocks are asynchronous to each other. Every clock must run while
any reset is asserted.

The unit has two modes. In the functional mode ``func``, ``scan_en`` and
``scan_mode`` are 0. In the scan shift mode ``shift``, both are 1 and all
clocks run at 10 ns. Everything below describes the functional mode.

The module parameter ``NUM_BANKS`` is 12. Values from 12 to 16 are accepted,
and the page count is ``32 * NUM_BANKS`` (384 at 12 banks, 512 at 16).
Figures that depend on the bank count are given at 12 banks.

Ports
-----

Inputs are sampled and outputs change on the rising edge of the clock named
for them. Input and output delays outside the unit may take 40% of the period
at the traversal ports, 50% at the AXI port and 55% at the register port.

Traversal pipes
~~~~~~~~~~~~~~~

Each of the four pipes ``N`` (0 to 3) has these ports, all on ``clk_core``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``pipeN_req_valid``
     - in
     - 1
     - a request is offered
   * - ``pipeN_req_ready``
     - out
     - 1
     - the unit can take a request, driven from a register
   * - ``pipeN_req_pop``
     - in
     - 1
     - 1 for a pop, 0 for a push
   * - ``pipeN_req_ctx``
     - in
     - 7
     - context, bits 6:5 equal to ``N``
   * - ``pipeN_req_entry``
     - in
     - 64
     - entry to push (node address and FP32 hit distance), ignored for a pop
   * - ``pipeN_rsp_valid``
     - out
     - 1
     - a pop response is on the port in this cycle
   * - ``pipeN_rsp_ctx``
     - out
     - 7
     - context of the pop
   * - ``pipeN_rsp_entry``
     - out
     - 64
     - popped entry
   * - ``pipeN_rsp_empty``
     - out
     - 1
     - the stack was empty
   * - ``pipeN_rsp_error``
     - out
     - 1
     - the entry was lost in memory, or the context belongs to another pipe
   * - ``pipeN_rsp_credit``
     - in
     - 1
     - a one-cycle pulse returns one response credit

AXI4 master
~~~~~~~~~~~

All on ``clk_axi``. AWSIZE and ARSIZE are 16 bytes, AWBURST and ARBURST are
INCR and WSTRB is all ones. These take their AXI4 defaults and are not ports.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``axi_awvalid``, ``axi_awready``
     - out, in
     - 1, 1
     - write address handshake
   * - ``axi_awid``
     - out
     - 3
     - staging slot of the spill
   * - ``axi_awaddr``
     - out
     - 48
     - page address, 64-byte aligned
   * - ``axi_awlen``
     - out
     - 8
     - always 3 (four beats)
   * - ``axi_wvalid``, ``axi_wready``
     - out, in
     - 1, 1
     - write data handshake
   * - ``axi_wdata``
     - out
     - 128
     - two entries a beat
   * - ``axi_wlast``
     - out
     - 1
     - fourth beat of a burst
   * - ``axi_bvalid``, ``axi_bready``
     - in, out
     - 1, 1
     - write response handshake
   * - ``axi_bid``
     - in
     - 3
     - slot of the answered spill
   * - ``axi_bresp``
     - in
     - 2
     - write response, only OKAY (0) counts as success
   * - ``axi_arvalid``, ``axi_arready``
     - out, in
     - 1, 1
     - read address handshake
   * - ``axi_arid``
     - out
     - 3
     - staging slot of the fill
   * - ``axi_araddr``
     - out
     - 48
     - page address, 64-byte aligned
   * - ``axi_arlen``
     - out
     - 8
     - always 3 (four beats)
   * - ``axi_rvalid``, ``axi_rready``
     - in, out
     - 1, 1
     - read data handshake
   * - ``axi_rid``
     - in
     - 3
     - slot of the fill
   * - ``axi_rdata``
     - in
     - 128
     - two entries a beat
   * - ``axi_rresp``
     - in
     - 2
     - read response, only OKAY (0) counts as success
   * - ``axi_rlast``
     - in
     - 1
     - fourth beat of a burst

Register port
~~~~~~~~~~~~~

All on ``clk_reg``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``reg_req``
     - in
     - 1
     - request level of the four-phase handshake
   * - ``reg_write``
     - in
     - 1
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 6
     - register address
   * - ``reg_wdata``
     - in
     - 32
     - write data
   * - ``reg_ack``
     - out
     - 1
     - acknowledge level, selected from two registers, one of which holds
       it during a core reset
   * - ``reg_rdata``
     - out
     - 32
     - read data, stable while ``reg_ack`` is high

Test
~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_mode``
     - in
     - 1
     - test mode, the reset ports then bypass their synchronizers
   * - ``scan_in``
     - in
     - 16
     - one input per scan chain
   * - ``scan_out``
     - out
     - 16
     - one output per scan chain, 0 in the RTL

The chains are stitched after synthesis. No chain mixes clocks, and the
assignment of chains to clocks is listed with the scan insertion.

Clocks and resets
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - meaning
   * - ``clk_core``
     - in
     - core clock, 1.25 ns
   * - ``clk_axi``
     - in
     - AXI fabric clock, 1.0 ns
   * - ``clk_reg``
     - in
     - register clock, 10 ns
   * - ``rst_core_n``
     - in
     - core reset, active low, asynchronous assertion
   * - ``rst_axi_n``
     - in
     - AXI reset, active low, asynchronous assertion
   * - ``rst_reg_n``
     - in
     - register port reset, active low, asynchronous assertion

Traversal requests
------------------

A request is taken at a rising edge of ``clk_core`` at which
``pipeN_req_valid`` and ``pipeN_req_ready`` are both high. We call that edge
the acceptance of the request.

* Once the requester raises ``req_valid``, it must hold it, with ``req_pop``,
  ``req_ctx`` and ``req_entry`` unchanged, until the request is accepted.
* ``req_ready`` comes from a register. It may be low for any number of cycles
  while the pipe holds, and it may be high while ``req_valid`` is low.
* A pipe accepts at most one request per cycle.

The outcome of each request follows from the stack of its context at its
acceptance, after all earlier requests of the same pipe have been applied.

.. list-table::
   :header-rows: 1

   * - request
     - condition
     - effect on the stack
     - response
   * - push
     - ``ctx[6:5]`` equals the pipe, depth below 8,192
     - entry added
     - none
   * - push
     - depth is 8,192
     - none, the push is dropped and STATUS.OVERFLOW is set
     - none
   * - push
     - ``ctx[6:5]`` differs from the pipe
     - none, the push is dropped and STATUS.WRONG_PIPE is set
     - none
   * - pop
     - depth above 0, entry good
     - entry removed
     - ``rsp_entry`` is the entry, ``rsp_empty`` 0, ``rsp_error`` 0
   * - pop
     - depth above 0, entry lost by a failed fill
     - entry removed
     - ``rsp_entry`` undefined, ``rsp_empty`` 0, ``rsp_error`` 1
   * - pop
     - depth is 0
     - none
     - ``rsp_entry`` 0, ``rsp_empty`` 1, ``rsp_error`` 0
   * - pop
     - ``ctx[6:5]`` differs from the pipe
     - none, STATUS.WRONG_PIPE is set
     - ``rsp_entry`` 0, ``rsp_empty`` 0, ``rsp_error`` 1

A wrong-pipe request is checked before anything else, so a wrong-pipe pop of
an empty stack is answered as a wrong-pipe pop. ``rsp_ctx`` always carries the
``req_ctx`` of the pop.

Lost entries
~~~~~~~~~~~~

When a fill of logical page ``k`` of a context gets a read response other than
OKAY, the entries of that page are lost. The unit keeps one loss watermark per
context, counted in positions, and it survives later spills and fills of the
same page.

* A failed fill of page ``k`` raises the watermark to ``8k + 8`` if it is
  lower.
* A push at position ``d`` lowers the watermark to ``d`` if it is higher.
* A pop of the entry at position ``d`` is answered with ``rsp_error`` = 1 when
  ``d`` is below the watermark.
* A core reset clears all watermarks to 0.

Note that a single watermark also marks the positions below the failed page as
lost, even when their pages come back from memory with OKAY. The stack is
no longer whole below that point, and the traversal is expected to restart the
ray.

Responses and credits
---------------------

Each accepted pop gets one response, and a push gets none. A response is one
cycle of ``pipeN_rsp_valid`` high, and the receiver must take it in that cycle
(there is no ready). While ``rsp_valid`` is low, ``rsp_empty`` and
``rsp_error`` are 0 and ``rsp_ctx`` and ``rsp_entry`` carry no meaning.

* The responses of one pipe leave in the order in which its pops were
  accepted, whatever their contexts.
* There is no order between pipes.

The unit sends a response only while it holds a credit for that pipe. Each
pipe starts with 12 credits after a core reset. A response uses one credit,
and each cycle in which ``pipeN_rsp_credit`` is high returns one.

* The receiver returns the credit of a response at most two cycles after it
  takes it, that is, with ``rsp_credit`` high at one of the next two edges.
* The receiver returns no more credits than it has taken responses, so the
  responses sent less the credits returned stay between 0 and 12.
* ``rsp_credit`` is ignored during a core reset. A credit owed when the reset
  falls is due within the reset, and the count starts again at 12.

A pop waiting for a credit stays in order behind the ones before it. The pipe
goes on accepting requests until its internal queues are full, and then drops
``req_ready``.

Latency
~~~~~~~

We count pop latency in ``clk_core`` edges, from the acceptance edge to the
edge after which ``rsp_valid`` of that pop is high. A testbench that samples
at the rising edge sees the request accepted at edge ``n`` and ``rsp_valid``
high at edge ``m``, and the latency is ``m − n − 1``.

.. list-table::
   :header-rows: 1

   * - edge
     - event of a pop without contention
   * - 0
     - accepted
   * - 5
     - response register loaded, ``rsp_valid`` high until edge 6
   * - 6
     - response taken by the receiver

The latency of a pop without contention is at most 7 and is planned at 5. A
pop is without contention when:

* its bank request is granted at its first try, with no other request to the
  same bank winning;
* the pipe has a free credit at the acceptance, that is, fewer than 12 pops
  accepted and not yet answered plus responses not yet credited;
* its page is on chip and the pipe is not held by a translation queue, a
  second-page refill, a fill, a page allocation or an earlier request of the
  same pipe that lost its bank arbitration.

Pops that do not meet these conditions have no latency bound, but each is
answered.

Throughput
~~~~~~~~~~

Throughput is counted as requests accepted over the four pipes per
``clk_core`` cycle, over a window in which each pipe offers a request in
every cycle and the receivers return each credit one cycle after its response.

.. list-table::
   :header-rows: 1

   * - figure
     - bound
     - conditions of the window
   * - ``ops_per_cycle``
     - at least 3.0
     - each request's context drawn uniformly from the pipe's 32 contexts,
       pushes and pops mixed, no spill or fill
   * - ``disjoint_ops_per_cycle``
     - 4.0, each pipe accepting in each cycle
     - as above, and no two pipes address the same bank
   * - ``pop_latency_cycles``
     - at most 7
     - largest latency of a pop without contention

The pipes address different banks when each pipe keeps to its home banks,
which the unit allocates first. The home banks of pipe ``p`` are banks
``floor(p * NUM_BANKS / 4)`` to ``floor((p+1) * NUM_BANKS / 4) − 1``
(``3p`` to ``3p+2`` at 12 banks). A pipe keeps to them while its contexts own
fewer pages than its home banks hold (96 at 12 banks) less its two prefetched
pages. A window has no spill or fill while the free page count stays at or
above SPILL_LOW, no pipe waits for a page, no context holds seven or more
pages on chip, and no context with pages in memory holds two or fewer on
chip.

A pop-only stream on one pipe, with each credit returned two cycles after its
response, is accepted at one pop per cycle. A stack that moves up and down
across one page boundary makes no translation traffic and keeps the pipe at
one request per cycle.

Memory traffic
--------------

Spill and fill move one page of 8 entries (64 bytes) as one AXI burst of four
128-bit beats. The page address of logical page ``k`` of context ``c`` is

``{SPILL_BASE[c[6:5]][26:0], c[4:0], k[9:0], 6'b0}``

so entry ``j`` of that page (stack position ``8k + j``) sits at byte address
page address ``+ 8j``, little-endian. Each pipe has a 2 MiB region, and each
context a 64 KiB part of it.

* Beat ``b`` (0 to 3) carries entry ``2b`` in bits 63:0 and entry ``2b+1`` in
  bits 127:64. WLAST is high on beat 3.
* A spill is a write burst with AWID equal to its staging slot and AWLEN 3. A
  fill is a read burst with ARID equal to its staging slot and ARLEN 3.
* The unit holds at most 8 write bursts and 8 read bursts outstanding, with
  distinct IDs in each direction. A burst is outstanding from its address
  handshake until its write response or last read beat.
* The fabric may answer bursts of different IDs in any order, and may
  interleave read beats of different IDs. It must return four beats per read
  burst, with RLAST on the fourth.
* Write data follow the order of the write addresses, with no interleaving. A
  write burst may present its first beat before, with or after its address.
* ``axi_bready`` and ``axi_rready`` may be low at any time, as may ``wvalid``
  between beats. The unit holds each valid and its payload until the
  handshake.

Order on one address
~~~~~~~~~~~~~~~~~~~~

* At most one burst of a context is outstanding at a time, in either
  direction. A spill that was cancelled still counts until its response
  arrives. So a read does not pass a write to the same page, and two writes
  to one page are not outstanding together.
* A write burst carries the 8 entries of its page as they stand when the spill
  reads them from the bank. The page is freed on chip only after an OKAY write
  response.
* A fill reads the page written by the last spill of that page that got OKAY.

Errors
~~~~~~

* A write response other than OKAY sets STATUS.SPILL_ERROR. The page stays on
  chip and owned by its context, and its data stay good. The spill is tried
  again later, possibly to the same address. SPILL_COUNT does not count it.
* A read response other than OKAY on any beat of a burst sets
  STATUS.FILL_ERROR within 32 ``clk_core`` cycles of the burst's last beat and
  loses the entries of that page (see *Lost entries*). The page is still put
  on chip and the stack goes on. FILL_COUNT counts it.
* While write responses keep failing, spilling makes no progress, and a pipe
  that needs a new page holds until a spill succeeds or a page is freed by
  pops.

When spills and fills happen
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The timing of spills and fills is free within these rules, so a testbench
checks their data and order, not their moments.

* Each choice compares the thresholds with the free page count of its own
  cycle, which holds every page freed or taken in earlier cycles.
* Spilling starts when the free page count falls below SPILL_LOW and stops
  when the count, with the spills in flight, reaches SPILL_HIGH. Whatever the
  thresholds, spilling also goes on for as long as a pipe or a fill waits for
  a page, so such a wait ends even with SPILL_HIGH at 0. Spare pages held by
  contexts are freed first, with no AXI traffic.
* A context with seven or more pages on chip spills its oldest page,
  whatever the thresholds, when it has no spill or fill in flight.
* A context with pages in memory and at most two pages on chip fills its next
  page back while the free page count, after the fill has taken its page, is
  at least SPILL_LOW, or at once when a pop waits for that page. With the
  count exactly at SPILL_LOW, every level but ``svu_lp_meco`` takes a page
  for such a fill, finds the count below SPILL_LOW and returns the page, in
  a loop while the unit idles, and each dip starts spilling towards
  SPILL_HIGH (*Control units*). ``svu_lp_meco`` asks for the page only while
  the count is above SPILL_LOW, or while SPILL_LOW is 0.
* A spill or fill is chosen on the pages on chip that its context has in that
  cycle. A spill chosen at four or more pages, an own spill as well as a
  victim, that pops leave with three is not spilled. Before its write burst is
  issued the spill is cancelled. After it, the page stays on chip until the
  context has four pages again, a pipe or fill waits for a page, or every
  spill staging slot is in use, and a pop that reaches the page cancels the
  spill as above. Such a spill is not in flight while its page stays on chip,
  so spilling goes on below SPILL_LOW. Once it takes effect its page is
  freed, which can take the free count past SPILL_HIGH. A fill goes on once chosen, so it may land when pushes have
  left its context with three or more pages on chip.
* A fill that a pop waits for takes the first free page ahead of every pipe
  and the first free fill staging slot ahead of background fills, and its bank
  copy and landing go ahead of the other spills and fills. A page copy takes
  up to 140 ``clk_core`` cycles while the pipes use its bank. The pop is
  answered at most 200 ``clk_core`` cycles after its acceptance, plus 140
  cycles for each of up to four copies (the copy of the spill that frees a
  page, when one is needed, the fill's own copy, and a copy already under way
  before each), plus the write burst of that spill and the fill's own read
  burst, each from its address handshake to its write response or last read
  beat, and, while background fills hold all eight fill staging slots, the
  time until the first of them has landed (the rest of its read burst and its
  bank copy), whatever the other pipes send.
* With the pipes idle and all responses OKAY, the traffic must stop. Counted
  from the cycle after the last pipe response, transfers chosen before it
  included, each page crosses the port at most once, except that the page of
  a fill that lands after pushes have left its context with three or more
  pages on chip may then be spilled, once. The port then stays quiet.

Register port
-------------

An access is a four-phase handshake on ``clk_reg``.

1. The requester drives ``reg_write``, ``reg_addr`` and ``reg_wdata`` and
   raises ``reg_req``. It holds all four stable while ``reg_req`` is high.
2. The unit performs the access once, in ``clk_core``, and raises
   ``reg_ack``. For a read, ``reg_rdata`` holds the value while ``reg_ack`` is
   high. For a write it carries no meaning.
3. The requester drops ``reg_req``.
4. The unit drops ``reg_ack``. The next access may start with ``reg_ack``
   low.

Outside a core reset, ``reg_ack`` rises at most 6 ``clk_reg`` edges after the
first edge at which ``reg_req`` is high, and falls at most 6 edges after the
first edge at which ``reg_req`` is low again.

Register map
~~~~~~~~~~~~

The registers sit in ``clk_core``. Bits not listed read as 0 and are ignored
on a write.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
     - content
     - reset
   * - 0x00 to 0x03
     - SPILL_BASE0 to SPILL_BASE3
     - RW
     - 26:0
     - spill address bits 47:21 of pipe ``p`` (2 MiB aligned region)
     - 0
   * - 0x04
     - SPILL_LOW
     - RW
     - 9:0
     - spilling starts below this free page count
     - 32
   * - 0x05
     - SPILL_HIGH
     - RW
     - 9:0
     - spilling stops at this free page count
     - 64
   * - 0x06
     - STATUS
     - RW1C
     - 3:0
     - bit 0 OVERFLOW, bit 1 WRONG_PIPE, bit 2 SPILL_ERROR, bit 3 FILL_ERROR
     - 0
   * - 0x07
     - FREE_PAGES
     - RO
     - 9:0
     - current free page count
     - see below
   * - 0x08
     - SPILL_COUNT
     - RO
     - 31:0
     - spills answered with OKAY, wrapping
     - 0
   * - 0x09
     - FILL_COUNT
     - RO
     - 31:0
     - fills completed, with OKAY or error, wrapping
     - 0
   * - 0x0A
     - CONFIG
     - RO
     - 25:16, 4:0
     - page count in bits 25:16, NUM_BANKS in bits 4:0
     - 0x0180_000C at 12 banks
   * - 0x0B to 0x3F
     - none
     - none
     - none
     - read as 0, writes ignored
     - none

All four bases reset to 0, so software writes distinct SPILL_BASE values
after each core reset, before a spill can start (*When spills and fills
happen*).

Thresholds are clamped on write.

* A write of ``v`` to SPILL_LOW stores ``min(v[9:0], SPILL_HIGH)``.
* A write of ``v`` to SPILL_HIGH stores ``h = min(v[9:0], pages − 8)`` (376 at
  12 banks). If SPILL_LOW is then above ``h``, it becomes ``h``.

STATUS bits are sticky. Writing 1 to a bit clears it, and writing 0 leaves it.
An event in the same core cycle as the clearing write leaves the bit set.

* OVERFLOW: a push was dropped at 8,192 entries.
* WRONG_PIPE: a request had ``ctx[6:5]`` different from its pipe.
* SPILL_ERROR: a write response was not OKAY.
* FILL_ERROR: a read response was not OKAY.

FREE_PAGES counts the pages that belong to no context and are not held in a
pipe's prefetch queue. After a core reset, once the four prefetch queues are
full and before the first push, it reads the page count less 8 (376 at 12
banks). Pages on chip, spare pages, pages of spills in flight and pages being
filled are not free.

SPILL_COUNT counts write responses with OKAY that reach the core, a cancelled
spill included. FILL_COUNT counts read bursts whose four beats reached the
core. Responses discarded after a core reset and bursts abandoned by an AXI
reset are not counted.

Timing of register effects
~~~~~~~~~~~~~~~~~~~~~~~~~~

* A written SPILL_BASE, SPILL_LOW or SPILL_HIGH is in effect from the first
  ``clk_core`` cycle after the write is acknowledged (``reg_ack`` high). A
  spill or fill that started before keeps the value it started with.
* An event sets its STATUS bit, and a completion updates its counter, within
  32 ``clk_core`` cycles (40 ns) of the request acceptance or AXI handshake
  that causes it, which for a read burst is its last beat. A read whose
  ``reg_req`` rises later finds it.
* SPILL_BASE ``p`` may be changed only while no context of pipe ``p`` has a
  page in memory or in flight. Otherwise later fills read the new region and
  return wrong entries.

Where requests meet
-------------------

The table gives the outcome wherever two requests can meet on one context,
bank, page, slot or register, or says that their order is free.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two requests of one context back to back, in consecutive cycles
     - applied in acceptance order, each seeing the result of the one before,
       including a new page taken at a page boundary in the cycle before
   * - two pipes on one bank in the same cycle
     - priority rotates among the pipes, the loser retries in the next cycle,
       and both complete. The order between pipes is free
   * - a pipe and the spill/fill engine on one bank
     - the pipe wins, and the engine wins once it has waited 16 cycles. Both
       complete
   * - translation queue full
     - the pipe that needs the queue holds (``req_ready`` low) until it has
       room. Nothing is lost
   * - spill of a page against a pop that reaches that page
     - the spill is cancelled and the page stays on chip. The pop returns the
       right entry. The write burst may still be issued, and its response
       changes no page. An OKAY counts in SPILL_COUNT and an error sets
       STATUS.SPILL_ERROR
   * - fill in flight against a push burst of the same context
     - the fill holds its ring slot from its start. A push that needs that slot
       holds its pipe until the fill has landed and the context's own spill has
       freed the next slot
   * - pop whose page is still in memory
     - the pipe holds until the fill lands, and the pop then returns the entry
       (``rsp_error`` 1 if the fill failed). Later requests of the pipe wait
       behind it
   * - a spare page reclaimed while its pipe has a pop queued to it
     - the spare is reclaimed only when the pipe has no ungranted bank request
       to that page, so the pop returns the right entry
   * - register write during traffic
     - in effect from the next core cycle after the write is acknowledged.
       Decisions taken before keep the old value
   * - push at 8,192 entries
     - dropped, STATUS.OVERFLOW set, stack unchanged
   * - pop of an empty stack
     - ``rsp_empty`` 1, entry 0, stack unchanged
   * - request with ``ctx[6:5]`` different from the pipe
     - push dropped, pop answered in order with ``rsp_error`` 1, entry 0.
       STATUS.WRONG_PIPE set, no stack changed
   * - two bursts on one page
     - not outstanding together (see *Order on one address*)
   * - event and clearing write on one STATUS bit in one cycle
     - the bit stays set

Cases from the second review
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These cases were found after the first design review, and the outcomes below
are required of the unit.

1. A push burst on a context whose fill is in flight does not take the
   fill's ring slot. The context neither stalls for good nor loses a page, and
   its entries pop back in order.
2. A stack that grows past eight pages on chip while pages are free keeps
   being accepted. Its own spill is retried after an error response, so one
   failed write does not stop it.
3. A reset of one domain in any cycle of a transfer between clocks puts no
   stale staging page into a bank. Stacks that survive the reset pop their
   entries correctly.
4. Entries lost by a failed fill are answered with ``rsp_error`` = 1 even after
   the page has been spilled and filled again.
5. At 12 banks, with every context at three pages on chip and no page free, a
   push that needs a page is accepted once a three-page context has been
   spilled. The unit does not deadlock.
6. A pop that empties a page returns its entry even when the page, now the
   spare, is wanted for reclaiming in the same cycles.

Resets
------

Each reset asserts asynchronously and is released through a two-flop
synchronizer of its own clock. The traversal and AXI outputs that a reset
closes fall at once, and the logic of its domain is cleared by the second
edge of its clock after its reset port falls. A transfer whose handshake falls on the first of
these edges is discarded. The resets may be asserted and released in any order
and at any phase of the other clocks. In ``scan_mode`` the reset ports act
directly, without their synchronizers.

.. list-table::
   :header-rows: 1

   * - reset alone
     - what it does
     - ports while it is asserted
   * - ``rst_core_n``
     - empties all stacks, frees all pages, returns the registers to their
       reset values and each pipe to 12 credits. Bursts already issued on the
       AXI port are completed and their results discarded. A register request
       waits unacknowledged. A write under way is done either before the
       reset, which clears it, or after the release. A read returns the value
       from before the reset or from after the release
     - ``req_ready``, ``rsp_valid``, ``rsp_empty`` and ``rsp_error`` low,
       ``rsp_credit`` ignored, ``reg_ack`` unchanged. The AXI port may go on
       completing earlier bursts
   * - ``rst_axi_n``
     - abandons the bursts in flight. The pipes keep running. After the
       reset, each unfinished spill is issued again from the page on chip and
       each unfinished fill again, except a cancelled spill, which is simply
       finished. A write response or last read beat whose handshake comes
       less than 5 ``clk_axi`` cycles before ``rst_axi_n`` falls may not
       reach the core. Such a burst is either finished and counted, or issued
       again and counted once. A cancelled spill whose response is lost is
       finished uncounted
     - ``awvalid``, ``wvalid``, ``arvalid``, ``bready`` and ``rready`` low.
       Pipes and register port work normally
   * - ``rst_reg_n``
     - returns the handshake to idle and keeps the register contents
     - ``reg_ack`` low, ``reg_req`` ignored. Pipes and AXI port work normally

* The fabric is reset with ``rst_axi_n`` and must not answer, after that
  reset, a burst issued before it.
* A register access under way when ``rst_reg_n`` falls is either done once or
  not done. Either outcome is correct.
* After a core reset the AXI port issues no new burst until the bursts issued
  before it have completed, and pipes that need a spill in that time hold.
* With all three resets together the unit starts from the state of a core
  reset, with nothing in flight on the AXI port.

Minimum lengths
~~~~~~~~~~~~~~~

A reset must stay asserted until each other domain has seen it through its
synchronizer and cleared its end of the crossings between them. The
shortest lengths are:

.. list-table::
   :header-rows: 1

   * - reset
     - length
     - ``clk_core`` cycles
     - ``clk_axi`` cycles
     - ``clk_reg`` cycles
   * - ``rst_core_n``
     - 80 ns
     - 64
     - 80
     - 8
   * - ``rst_axi_n``
     - 32 ns
     - 25.6
     - 32
     - 3.2
   * - ``rst_reg_n``
     - 80 ns
     - 64
     - 80
     - 8

The reasons are worked out in the *Plan of the stack virtualization unit*,
section *Resets*. A testbench applies each reset for these lengths.

After the release
~~~~~~~~~~~~~~~~~

* ``req_ready`` is high at most 8 ``clk_core`` edges after ``rst_core_n``
  rises, unless the pipe holds for a reason given above. A request offered
  from the first cycle after the release is held and accepted at the first
  edge at which ``req_ready`` is high.
* A register request raised in the first ``clk_reg`` cycle after
  ``rst_reg_n`` or ``rst_core_n`` rises is acknowledged at most 8 ``clk_reg``
  edges after the release.
* The AXI port issues bursts again, and the core reissues unfinished spills
  and fills, once the release of ``rst_axi_n`` has reached the core. This
  takes at most 8 ``clk_core`` cycles.

No control output is unknown after a reset has acted. ``req_ready``,
``rsp_valid``, ``rsp_empty`` and ``rsp_error`` are low from the fall of
``rst_core_n``, and the AXI valids and readies from the fall of
``rst_axi_n``. ``axi_wlast``, and ``reg_ack`` in a register port reset, are
low from the first edge of their clock in reset. ``rsp_empty`` and
``rsp_error`` are 0 whenever ``rsp_valid`` is 0. Data outputs (entries, addresses, write data)
and the IDs and lengths are defined only while their valid is 1.
