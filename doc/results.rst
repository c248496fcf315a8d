Notes on the results
====================

These notes go with the targets table of the README. Each figure there comes
from the run that its column names, and the release runs compared every
recorded figure with ``runs/signoff.csv``.

* Hold is given at SS and at FF, setup at SS, each in the ``func`` mode.
* Power, IR drop and the SRAM paths rest on typical-only SRAM views and are
  estimates (*Integration of the stack virtualization unit*, sections
  *Timing models* and *Power by group*).
* The bench covers 99.5% of the RTL lines and 99.0% of its branches, and
  catches 28 of 30 mutants and 18 of 20 control mutants of the sign-off
  command's draw in ``svu``'s run (bars 85% and 70%, the others proved
  equivalent). The internal-state checks catch the survivors
  (``doc/test_plan.rst``).
* A pop that waits for a starved fill is answered in 83 cycles in the
  directed run of the locked bench, and in 184 cycles behind seven
  background-fill copies with the pipes on the fill's bank (rules test
  ``fill_wait_copy``), within the bound of the *Interface of the stack
  virtualization unit* (section *When spills and fills happen*).
* The utilization is the routed cell and macro area over the L-shaped core
  of 43,283 um2. The sign-off command's own figure (47.7% for ``svu`` in relayout_05)
  divides by the whole core rectangle.
* The placed cells are the logic cells of the final DEF without fill, taps,
  decap and macros, tie and spare cells included. Synthesis gave 64,557
  cells for ``svu`` and 65,235 for ``svu_1g``.
* The kit-update ECO made 29 cells new, resized or moved and routed 58
  nets again on the present ``svu``, with one buffer at each of the 28
  endpoints under 10 ps of hold at FF. The grade's ECO stage buffered one
  input port and 136 endpoints and resized 13 tree buffers
  (``runs/relayout_05.rst``). The
  grade's timing per part against ``svu_eco`` at 800 MHz is in
  ``runs/grade_03.rst``.
* The derivative's outline was fixed from its first routed layout
  (``runs/b16_01.rst``) and joined the locked limits as a goal on the die
  area (*Plan of the stack virtualization unit*, section *Derivative with 16
  page banks*).
* The columns of ``svu``, ``svu_eco``, ``svu_1g`` and ``svu_b16`` come
  from the whole sign-off of relayout_05 and those of ``svu_lp`` and
  ``svu_lp_meco`` from that of relayout_04, not from a release run, and the ``svu_lp_meco`` run ended open on the tool row of
  ``signoff/pending``. The power of ``svu_lp`` and ``svu_lp_meco`` is that of the
  same workload at 3.103 operations a cycle, so it compares with ``svu``'s
  directly. The spare cells of ``svu_lp`` count among its placed cells and
  its utilization, which is 53.8%, above the 52% that the plan derives for
  ``svu``.
* ``svu_lp_meco`` adds, removes, moves and resizes no cell. Its placed
  cells, cell area and utilization are ``svu_lp``'s, and its 26 used spare
  cells count among them.
