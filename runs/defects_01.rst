Five defects of the spill engine, the response flags and the resets (defects_01)
================================================================================

Five rules of the interface and the plan were broken on every level of
release 1.3 and of commit 588ddaa. This record covers the directed tests
and the reset-domain check that show them, the RTL mends of commits
4db4cbd and 4d99e81, and the runs on the RTL of the four RTL sets
(``svu`` and ``svu_eco``, ``svu_b16``, ``svu_lp``, ``svu_lp_meco``). The
new layouts and their sign-off are in ``runs/relayout_01.rst``.

Tests and check before the mend
-------------------------------

``tb/svu_rules_tb.sv`` was written from the interface and the failing
cases, and ``scripts/check_reset_domains.py`` from the reset rules. Both
ran on 588ddaa (``make rules-tests``, ``make check-reset-domains``), where
every test failed on every RTL set for the reported reason:

.. list-table::
   :header-rows: 1

   * - test or check
     - rule
     - 588ddaa, 12 banks
     - 4d99e81, 12 banks
   * - ``spill_high``
     - one spill with both thresholds at F + 1
     - two write bursts, FREE_PAGES 122 (F = 120)
     - one burst, FREE_PAGES 121
   * - ``rsp_reset``
     - flags 0 while ``rsp_valid`` is 0
     - 128 of 2,051 samples with a flag at 1, for 0.06 to 1.22 ns after
       the fall
     - 0 of 2,051
   * - ``fill_wait_copy``
     - waiting pop within the fill bound, pipes on the fill's bank
     - 1,272.5 ns, bound about 620 ns
     - 230.0 ns (184 cycles)
   * - ``victim_shrink``
     - a shrunk victim's page crosses the port at most once
     - written and read back
     - written once
   * - ``fill_wait_slots``
     - waiting pop within the bound, eight background fills in the slots
     - 1,297.5 ns, bound 987 ns
     - 1,038 cycles, bound about 790 (listed miss)
   * - reset-domain check
     - no flop that a reset leaves undefined takes an asynchronous reset
       edge through its enable or data
     - 12 sites, 9 racing clears
     - none

At 16 banks ``spill_high`` read FREE_PAGES 250 (F = 248) before and 249
after, and ``fill_wait_copy`` 208 cycles after the mend. The 12 sites were
the storage of the four crossing FIFOs (through ``write_ptr`` and
``write_ready``), ``u_regs.access_done``, ``ack_level`` and ``reg_rdata``
(through ``access``), ``reg_ack`` (through ``core_held``) and
``u_axi.held_id`` with its payload (through ``axi_rready``). The done
FIFOs were not in the failing cases. They are the mirror of the command
FIFOs under an AXI reset, and the same mend covers them.

Causes and mends
----------------

* The free count showed a completed spill's page three cycles after its
  clear, while the spills in flight dropped it at once, so the episode
  went one page past SPILL_HIGH. The allocator now gives the count of the
  bitmap with the engine's free of the same cycle and the picks of the last
  cycle taken off, as a select of values registered ahead, and every
  threshold compare reads it.
* ``rsp_empty`` and ``rsp_error`` came straight from their registers. They
  are now gated with the reset like ``rsp_valid``.
* A fill already in flight when a pop reached its page was copied behind
  the other staging slots, round robin, each copy waiting up to 138
  cycles for a bank that the pipes held. Waited fills are now marked in
  their slots and go first at the copy and the landing.
* A choice-4 victim was checked for four pages only when it was chosen. A
  shrunk victim is now cancelled before its burst, and its clear is held
  after it.
* The crossing ends, the register access and hold and the AXI read
  steering took an asynchronous reset through their enables. Each now sees
  its reset through a register of its own clock, and the port outputs
  still close at once.

The staging-slot case of the waiting pop is not mended. The locked
bench's ``reset_axi`` and ``counterexamples`` runs hold eight background
fills at once, so no fill staging slot can be kept back for a waiting
fill. The test stays in as a listed miss (``RULES_MISSES`` in
``mk/rules.mk``, ``signoff/pending``).

Other runs on 4d99e81
---------------------

::

   make sim                      12 passed, 0 failed (ops_per_cycle 3.103, pop_latency_cycles 5)
   make rules-tests              16 passed, 4 listed misses failed, 0 failed
   make check-reset-domains      RESET DOMAINS PASS on each of the four sets
   make check-reset-domains-bad  bad case fails with its listed findings, good twin passes
   make internal-checks          3 runs passed on the RTL, 3 faults caught
   make internal-checks-lp       4 runs passed on the RTL, 4 faults caught
   make reset-x reset-x-bad      pass
   make grade-bench              10 passed, in two and in four states; both bad cases fail as listed

The locked bench also passed 12 of 12 at 16 banks and on the ``svu_lp``
and ``svu_lp_meco`` RTL (``signoff run --only lock,design,bench`` on
copies of their configurations). The grade bench's fault case, a pointer
read through one flop, no longer fails any run, because each end now
clears its pointer at an edge after the link level has fallen. It was
replaced by a reader that ignores the link level, which fails the three
listed runs in both states.

Synthesis of ``svu`` at 12 banks gives 64,625 cells and 16,023 registers
(62,169 cells for release 1.3), with 15 asynchronously cleared flops (67
before). The reset mends alone gave 62,823 cells; the rest are mostly the
selects of each victim's four-page flag and the registered count values.

Not run here: the mutant and coverage checks of the sign-off command,
which run in the sign-off of each level.
