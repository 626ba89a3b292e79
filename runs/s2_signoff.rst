s2: sign-off of run f2's layout in the project's folder
=======================================================

Run f2's ``make signoff`` ended with SIGNOFF FAIL, and each of its four failing checks named only a
row of ``signoff/pending`` under which nothing failed any more. Those rows left the file, which now
holds only our own clk_core row, and the sign-off command judged the same build again in the
project's own folder, where the locked limits lie beside it for ``lock``: the build folder of run
f2 (``build/pd``, commit 7707013, final database, GDS and synthesis netlist) was copied into the
project's build folder, and

.. code-block:: text

   signoff run signoff/loess_h2s.toml -j 8 --record --out build/signoff_f2

ran on it at commit 5e67a05 with the new ``signoff/pending`` and ``runs/signoff.csv`` of run f2.

Result
------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 52 s
   PASS  size         2 of 2 items passed, 61 s
   PASS  design       14 of 14 items passed, 62 s
   PASS  structure    7 of 7 items passed, 66 s
   PASS  grid         7 of 7 items passed, 81 s
   PASS  equiv        6 of 6 items passed, 146 s
   PASS  crossings    6 of 6 items passed, 279 s
   PASS  electrical   13 of 13 items passed, 325 s
   PASS  parasitics   3 of 3 items passed, 325 s
   PASS  corners      11 of 11 items passed, 327 s
   PASS  slack        39 of 39 items passed, 328 s
   PASS  lvs          7 of 7 items passed, 372 s
   PASS  coverage     3 of 3 items passed, 592 s
   PASS  power        6 of 6 items passed, 742 s
   PASS  routing      6 of 6 items passed, 959 s
   PASS  bench        18 of 18 items passed, 987 s
   PASS  ir           2 of 2 items passed, 1041 s
   PASS  macros       19 of 19 items passed, 1057 s
   PASS  gatesim      24 of 24 items passed, 1186 s
   PASS  exceptions   3 of 3 items passed, 1342 s
   PASS  constrained  19 of 19 items passed, 1344 s
   PASS  clocks       22 of 22 items passed, 1344 s
   PASS  sdc          23 of 23 items passed, 1346 s
   PASS  rtl          7 of 7 items passed, 1778 s
   PASS  drc          3 of 3 items passed, 1786 s
   PASS  mutants      2 of 2 items passed, 1826 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS loess_h2s: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run took 30 minutes at 8 threads. ``--record`` wrote ``runs/signoff.csv`` from this run; it is
identical to the one that run f2 wrote, and its figures are those of the f2 record. Our own
clk_core check is not part of this verdict and still fails (``signoff/pending``).
