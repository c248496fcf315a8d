Notes on the results
====================

These notes go with the targets table of the README. Each figure there comes
from the run that its column names, and the release runs compared every
recorded figure with ``runs/signoff.csv``.

* Hold is given at SS and at FF, setup at SS, each in the ``func`` mode.
* Power, IR drop and the SRAM paths rest on typical-only SRAM views and are
  estimates (*Integration of the stack virtualization unit*, sections
  *Timing models* and *Power by group*).
* The bench covers 99.4% of the RTL lines and 99.2% of its branches, and
  catches 29 of 30 mutants and 18 of 20 control mutants of the sign-off
  command's draw (bars 85% and 70%). The internal-state checks catch the
  three survivors (``doc/test_plan.rst``).
* A pop that waits for a starved fill is answered in 83 cycles in the
  directed run of the locked bench, and in 184 cycles behind seven
  background-fill copies with the pipes on the fill's bank (rules test
  ``fill_wait_copy``), within the bound of the *Interface of the stack
  virtualization unit* (section *When spills and fills happen*).
* The utilization is the routed cell and macro area over the L-shaped core.
  The sign-off command's own figure (47.0% for ``svu``) divides by the whole
  core rectangle.
* The placed cells are the logic cells of the final DEF without fill, taps,
  decap and macros. Synthesis gave 62,169 cells for ``svu`` and 64,043 for
  ``svu_1g``.
* The ECO added 121 hold buffers, resized 18 cells and routed 254 nets again
  (``runs/eco_02.rst``). The grade's ECO stage gave one input port its
  buffer back, and the grade's timing per part against ``svu_eco`` at
  800 MHz is in ``runs/grade_03.rst``.
* The derivative's outline was fixed from its first routed layout
  (``runs/b16_01.rst``) and joined the locked limits as a goal on the die
  area (*Plan of the stack virtualization unit*, section *Derivative with 16
  page banks*).
* The ``svu_lp`` column comes from its sign-off with spare cells
  (``runs/lp_05.rst``), and the ``svu_lp_meco`` column from the ECO's first
  sign-off (``runs/meco_02.rst``), not from a release run. Their power is
  that of the same workload at 3.103 operations a cycle, so it compares
  with ``svu``'s 118.1 mW directly. Their SLVT share is 891 of 88,847
  cells, and their utilization over the L-shaped core is 52.8% (the sign-off
  command's own figure over the core rectangle is 48.1%). The spare cells
  raised it from 52.7% in lp_04, which lies above the 52% that the plan
  derives for ``svu``.
* ``svu_lp_meco`` adds, removes, moves and resizes no cell. Its placed
  cells, cell area and utilization are ``svu_lp``'s, and its 29 used spare
  cells count among them.
