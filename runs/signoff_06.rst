Release 1.0 levels on the shared constraints
============================================

The 1.0 GHz grade shares the constraint files of ``svu``, which now derive
every bound of one core period, the core clock's setup uncertainty and the
traversal port budgets from a core period of 1,250 ps (commit cd8ea1a), and
the sign-off modes moved into ``signoff/svu.modes.toml`` (commit c9fd61e).
Both changes must leave ``svu`` and ``svu_eco`` exactly as released (DR-16).

Synthesis of ``svu`` from the old and the new constraint files gave the
same netlist, byte for byte (``md5 f128b8d6...``). We then rebuilt both
layouts with ``make final eco-final`` (8 threads) in the working tree and
signed off each level with the new configuration files, without
``--record``, so that the ``record`` check compares every recorded figure
with ``runs/signoff.csv`` as signoff_05 and eco_02 wrote it:

::

   PASS  record       31 of 31 items passed, 0 s
   SIGNOFF PASS svu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

   PASS  record       31 of 31 items passed, 0 s
   SIGNOFF PASS svu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``svu_eco`` ran on commit c2d26b3 with ``-j 4``, and ``svu`` on commit
6cbfb5d with ``-j 4``, side by side with runs of the grade. Setup was
+98.2 ps for ``svu`` and +90.0 ps for ``svu_eco``, hold +4.3 and +7.9 ps,
as in release 1.0. These runs were made in the working tree and not from a
clean clone. The one ``make signoff`` from a clean checkout that rebuilds
and signs off all three levels has not been run yet.
