Protocol models
===============

The spill and fill protocol and the pipe pipeline are checked in two Murphi
models. The first one holds the messages between the contexts, the spill
engine, the allocator and the AXI fabric. The second one steps one pipe clock
by clock, with its context flops, its translation table queues and the spill
engine as a second bank requester. Both are kept at the smallest sizes at
which requests still collide, and every size below is scaled from the plan so
that the relations between the thresholds stay those of the design.

``make model`` installs the Debian package ``rumur`` if it is missing,
generates the C verifier of each model, compiles it with ``-O2 -mcx16`` and
runs it with four threads. A run fails on any error and on a run longer than
five minutes. The build folder is ``build/model``. ``make model-probes`` also
runs each model once with each of its rule switches turned off, and expects
the counterexample that the rule prevents.

Results
-------

.. list-table::
   :header-rows: 1

   * - model
     - states
     - time
     - result
   * - ``murphi/spill_fill.m``
     - 1,858,654
     - 113 s
     - no error
   * - ``murphi/pipe.m``
     - 420,212
     - 176 s
     - no error

The times were taken on the shared build machine with four threads. About
half of each run is the liveness pass that follows the search. Each of the
16 probes below ends in its expected counterexample. The probes take about
20 minutes in all, most of it in the five that fail on progress.

Spill and fill model
--------------------

What it holds
~~~~~~~~~~~~~

* Two contexts on separate pipes. Each pipe offers pushes and pops into the
  top page and crossings of a page boundary. A crossing holds its pipe until
  it can complete.
* The allocator as a free count. The spare page, the second page and its
  refill, and the ring of resident pages are kept per context.
* The spill engine with both thresholds and their hysteresis, spares
  reclaimed first, victims with at least four resident pages, a victim one
  page short while a pipe waits and no page is free, and the own spill as a
  level condition. A spill reads its page into staging and then issues one
  write burst.
* The fill engine. A fill starts for a context with spilled pages and two or
  fewer resident ones, while free pages are at least SPILL_LOW or a pop
  waits on that page. It takes its page and ring slot at the start and counts
  the page as resident.
* One spill or fill per context in flight. A refill that reads the victim's
  slot cancels the spill, and a cancelled spill stays in flight until its
  response.
* An AXI fabric with two write IDs and one read ID. It answers in any order
  and with OKAY or an error. Memory is updated when a write is answered.
* A core reset at any time, after which bursts in flight are finished by
  the AXI side and no command is taken until they are. An AXI reset at any
  time, after which every unfinished spill and fill is issued again once the
  link is up, except a cancelled spill, which is finished.

Sizes
~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - model
     - design
   * - contexts
     - 2
     - 128
   * - pages
     - 6
     - 384 or 512
   * - ring slots
     - 5
     - 8
   * - own spill at resident pages
     - 4
     - 7
   * - victim minimum, fill limit
     - 4, 2
     - 4, 2
   * - logical pages of a stack
     - 6
     - 1,024
   * - staging slots, write and read
     - 2, 1
     - 8, 8
   * - SPILL_LOW and SPILL_HIGH
     - 0 and 0, 2 and 3, 6 and 6
     - registers

Each threshold setting is a start state of its own. The ring is cut to five
slots so that a context can wrap it with six pages, and the own spill stays
at one slot less than the ring, as in the design.

What it checks
~~~~~~~~~~~~~~

* Free pages plus pages owned by the contexts equal the page count. A page
  is counted once, as resident, as a spare or as the page of a transfer in
  flight.
* Every copy of a logical page is either current or dropped. The bank copy
  of each resident page and the memory copy of each spilled page must be
  current, and so must the staging copy of a live spill and of a landing
  fill. A push into a page marks every other copy of it stale.
* Two writes to one address are never outstanding, and a read never meets a
  write to its address.
* A live spill victim is the oldest page and neither the top nor the second
  page.
* Once new operations and resets stop, every held crossing completes and
  every transfer ends, so that the engine has nothing left to start.
* A response that no transfer expects, a response while the link is down and
  a command on a busy ID are errors.

What it leaves out
~~~~~~~~~~~~~~~~~~

* Pages are counted, not named. A page freed while its context still holds
  it shows as one page too many. The pipe model names pages.
* Entries inside a page and the depth limit of 8,192 entries are not
  modelled.
* A failed fill lands like a good one. The lost-entry watermark changes only
  the error bit of later pops, so the testbench checks it.
* Thresholds do not change within a run. A register write during spilling is
  left to the testbench.
* The victim choice is free among the candidates rather than round robin,
  and a freed page may go to a fill ahead of a waiting pipe. Both only add
  orders that the design does not take, which is safe for the invariants.
  Rumur's liveness check asks only that every state can reach a quiet state,
  not that every run reaches one, so the model does not show that a fill
  waiting for a page gets one while other pipes keep taking the freed pages
  (third review, case 3).
* The crossings between clocks are atomic: a done pulse reaches the engine in
  the step that answers the burst, and the AXI reset takes the core side's end
  of the crossings with it.
* The register port and its reset are not part of the protocol and are left
  out.

Pipe model
----------

What it holds
~~~~~~~~~~~~~

* Stage A as the port register. Stage C reads and writes back the context
  flops in the same cycle: depth, top page, second page and its valid bit,
  spare page and its valid bit, the oldest resident page and the refill flag.
* Stage R as the bank request register, stage X as the register beside the
  bank, and the SRAM access at the edge after the grant. The pipe, the spill
  engine and the other pipes (as a lost grant) compete for the bank.
* Two translation tables by slot parity, each with its queue. A queue entry
  is a page write of a push crossing, a refill read, a slot clear of a spill
  or the slot write of a fill. A full queue stalls the pipe that needs it. A
  read is answered from the youngest queued write to its slot, unless a slot
  clear was queued after that write.
* Second-page refills. A refill is issued when the top page falls to the
  refill level with the second page invalid. It carries the logical page, is
  dropped when stale and lands into stage C when an operation on its context
  is there.
* The allocator's two-page prefetch queue, refilled at one page a cycle.
* The spill engine, which spills the oldest page when it is neither the top
  nor the second page, reads it through the bank, takes an OKAY at any time
  and then queues the slot clear. The page is freed when the clear is
  applied, unless a refill cancelled the spill first. A fill reads memory
  into a free page and ends with a slot write. A spare can be reclaimed at
  any time while no ungranted request of the pipe names it.
* The other pipes can hold both table ports for any number of cycles.

Sizes
~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - model
     - design
   * - contexts on the pipe
     - 1
     - 32
   * - pages
     - 4
     - 384 or 512
   * - entries of a page
     - 1
     - 8
   * - refill level
     - 1
     - 4
   * - depth of the stack
     - 3 entries
     - 8,192
   * - table queue entries
     - 1
     - 4
   * - prefetch queue
     - 2
     - 2

Entries are abstract. At most one pushed entry is marked at a time, and a pop
must return a marked entry exactly when it pops that entry.

What it checks
~~~~~~~~~~~~~~

* Every pop returns the entry of the matching push, from the SRAM at the
  edge where it is read.
* Every page is free, prefetched, filling, or held by the context as
  resident or spare, exactly as the allocator and the context flops say. The
  top and second page flops name pages that the context holds at those
  logical pages.
* No pop reads and no push writes a page that another owner holds, and the
  spill engine reads and frees only the page it spills.
* Once new operations stop, every held operation completes and the queues
  and the bank requests drain.

What it leaves out
~~~~~~~~~~~~~~~~~~

* Stages Y and O follow the SRAM read in fixed order and hold nothing that
  the protocol reads, so the entry is checked where the SRAM returns it.
  Credits are left out. The two-entry skid buffer is left out, because it
  only keeps the order of requests.
* A page holds one entry, so every pop of a top page is a crossing and the
  refill is issued at the crossing. Oscillation inside a page is not
  modelled.
* One context. The other pipes appear only as lost grants and busy table
  ports, and their pages come from the free pool.
* With one-entry queues a push crossing waits behind a refill queued in the
  same table, so the stale refill of DR-2 cannot be built here. The index
  check stays in the model, and the directed sequence of the testbench
  covers DR-2.
* The thresholds, the victim rules and the AXI side are left to the spill
  and fill model. A spill starts whenever its page is a legal victim, and
  the OKAY comes at any time after its reads.

Rules decided by the models
---------------------------

The plan did not state the rules below. The models hold with them, and the
specification takes them over.

#. A spill cancelled before its write burst is issued is dropped at once,
   without a burst. A spill cancelled after that stays in flight until its
   response.
#. A spilled page is freed only when its slot clear is applied at the table,
   in queue order behind every refill read queued before it. A refill that
   reads the slot first cancels the spill, and the clear then does nothing.
   (The control design reaches the same order by holding refills while the
   clear is decided.)
#. A refill that finds its slot empty, because the page is in memory or
   still filling, leaves the second page invalid and is issued again. The
   slot write at the end of a fill passes through the same queue, so the
   refill after it lands the page. A reserved slot never answers a refill
   before the fill data is in the bank.
#. The fill staging slot stays allocated until the bank copy of that fill
   has finished, not only until its done pulse.
#. A victim one page short is taken only while a pipe waits for a page (a
   push crossing, or a pop whose page is in memory with no page free). The
   victim rules need more pages than twice the number of contexts. With four
   pages and two contexts the model stalls with both contexts at two pages,
   and at 384 pages and 128 contexts the condition holds.
#. A push crossing that finds its ring slot still held, by its own oldest
   page or by a fill, waits for that transfer and does not count as waiting
   for a page. It therefore starts no spilling on its own, and the own spill
   clears the slot.
#. Spilling is wanted while free pages are below SPILL_LOW, until they reach
   SPILL_HIGH, and also while a push crossing or a fill waits for a page,
   whatever the thresholds. In the model this holds with SPILL_LOW and
   SPILL_HIGH both 0 and both at the page count.
#. An AXI reset takes effect on both ends of the AXI link, so that no burst
   survives it. A burst issued before it may have reached memory in part. A
   spill whose command was not yet taken keeps its staging copy, an issued
   one reads its page from the bank again, and a fill whose done pulse came
   before the reset finishes its bank copy.
#. A spare page may be reclaimed once every request of its pipe that names
   it has been granted. A granted read reaches the SRAM at the next edge,
   before any new owner can write the page, so the SRAM keeps the data for
   it. The rule covers writes too: a push in stage R can name a page that
   the pop crossing right behind it has just made the spare.

Counterexamples
---------------

Each case below is what a model finds when one rule is turned off, written
as the sequence that the testbench can drive. Steps of the spill and fill
model are events, and steps of the pipe model are clock cycles.

One transfer per context (DR-10)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

#. Context 1 holds three pages, and its oldest is spilled while no page is
   free. The write burst goes out on ID 1.
#. Two pops take the stack down to the victim, and the refill of its slot
   cancels the spill. Pushes bring the stack back up.
#. The same page is spilled again on ID 0 while ID 1 is still open.

Two writes to one address are outstanding, and if ID 0 is answered first,
the late answer of ID 1 leaves the old data in memory. The rule: a cancelled
spill keeps its context busy until its response.

Refill cancels the spill (DR-3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

#. Context 1 holds four pages and its own spill of page 0 starts.
#. Two pop crossings make page 0 the second page through a refill of its
   slot.

The live victim is now the second page, and its OKAY would free a page that
the next pop crossing moves up to the top. The rule: a refill that reads the
victim's slot cancels the spill.

Own spill (DR-1)
~~~~~~~~~~~~~~~~

With SPILL_LOW and SPILL_HIGH at 0, context 1 pushes until its five ring
slots are full. Free pages remain, nothing spills, and the next push crossing
waits for its slot for ever. The rule: a context with seven resident pages
(four in the model) spills its own oldest page, whatever the thresholds.

Own spill as a level (second review, case 2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

#. Context 1 reaches four resident pages, and the own spill is requested
   once, at that push crossing.
#. The write burst is answered with an error, and the page stays.
#. Push crossings fill the ring, and the next one waits for the slot of the
   oldest page.

No new request comes, and the pipe waits for ever. The rule: the own spill
is a level condition, checked again whenever the context has no transfer in
flight.

Fill reserves its slot (second review, case 1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

#. Context 1 holds four pages. A pop crossing and the spill of its oldest
   page leave it two resident pages.
#. A fill of page 0 starts without counting its page.
#. Three push crossings take new pages.

The third crossing takes the ring slot that the fill will write, and the
context holds six pages in five slots. The rule: a fill counts its page as
resident and reserves its slot from its start.

Refill waits for the fill
~~~~~~~~~~~~~~~~~~~~~~~~~

#. Context 1's page 0 is spilled, and pops bring the stack down to page 1.
#. A fill of page 0 starts and writes its slot as reserved.
#. The refill reads the reserved slot and takes the page as the second page.
#. A pop crossing moves it up before the fill data has landed.

The pop reads a page still in memory. The rule: a reserved slot answers a
refill only after the fill data is in the bank.

Fill staging held to the bank copy
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

#. Both contexts hold three pages and no page is free. Each loses its oldest
   page to a spill one page short.
#. Context 1's fill is answered on read ID 0, and the slot is freed at the
   done pulse.
#. Context 0's fill takes read ID 0 and is answered before context 1's bank
   copy has read the staging slot.

Context 1 copies context 0's page into its bank. The rule: the fill staging
slot is freed only after its bank copy.

Victim one page short (second review, case 5)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With six pages, both contexts hold three pages, no page is free, and context
0's push crossing waits for a page. No context has four pages, so no spill
starts and the pipe waits for ever. The rule: with no page free and no
victim of four pages, a waiting pipe takes a victim of three. At 12 banks the
same stall needs every context at three pages, 384 in all.

Free only after OKAY
~~~~~~~~~~~~~~~~~~~~

Context 1's own spill is answered with an error, and the page is freed all
the same. The memory copy is torn, and the next fill of that page returns
wrong entries as good ones. The rule: the page is freed only after an OKAY.

Victims above the fill limit (DR-8)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With victims of three pages and SPILL_LOW 2, SPILL_HIGH 3, a three-page
victim is spilled and is at once a fill candidate with two pages. The fill
takes the page back, free pages fall below SPILL_HIGH again, and the same
context is chosen again. Once the pipes stop, the engine never comes to
rest. The rule: victims need four resident pages while fills stop at two.

Core reset drains the AXI side
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

#. Context 1's own spill of page 0 is issued on ID 1.
#. A core reset empties every stack, and the burst is still open.
#. The same context pushes four pages again, and its own spill of page 0 is
   issued on ID 0.

Two writes to page 0's address are outstanding, and the old one may land
last. The rule: after a core reset the AXI side takes no command until every
burst issued before it is answered.

AXI reset clears both ends
~~~~~~~~~~~~~~~~~~~~~~~~~~

#. Context 1's own spill is issued.
#. An AXI reset resets our end only, and the burst stays open at the L1
   side.
#. Its response arrives while the link is still down, or after the spill has
   been issued again.

The core takes a response that belongs to no command. The rule, for chip
integration: rst_axi_n resets both ends of the AXI link together.

Refill forwarded into stage C (DR-2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

#. Cycle 1: a pop crossing leaves the stack with two pages and queues the
   refill of the second page.
#. Cycle 2: the refill lands while a pop of the same context is in stage C.
#. Stage C writes back its own view, with the second page invalid, over the
   landed page.

The refill is done and the pop crossing that follows waits for ever. The
rule: a landing in the same cycle as an operation on its context is applied
by stage C.

Refill order against the slot clear (DR-3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

#. Cycle 1: the stack holds three pages and the spill of page 0 starts.
#. Cycle 2: the spill reads page 0, and a pop crossing queues the refill of
   slot 0. The other pipes hold the table ports.
#. Cycle 3: the OKAY comes, the page is freed at once and its slot clear is
   queued behind the refill.
#. Cycle 4: the refill reads slot 0, which still names page 0, and makes it
   the second page. The allocator has already put page 0 in the prefetch
   queue.

With the refill cancel turned off instead, the clear frees the page after the
refill has landed it, with the same result. The rule: the page is freed when
its clear is applied, and a refill ahead of it cancels the spill.

Spare reclaim waits for the grant (second review, case 6)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

#. Cycles 1 to 4: three push crossings give the stack pages A, B and C.
#. Cycles 5 and 6: the spill of A starts and its read wins the bank. A pop
   enters stage C.
#. Cycle 7: the pop crossing reads C and makes it the spare. Its read waits
   in stage R, since the bank goes to another pipe. The OKAY of A comes and
   its slot clear is queued.
#. Cycle 8: the clear frees A, and the spare C is reclaimed.
#. Cycles 9 and 10: a fill of page 0 takes C, and its bank write wins the
   bank.
#. Cycles 11 and 12: the pop's read is granted and returns the filled entry.

The rule: a spare is reclaimed only when no ungranted request of its pipe
names it.
