s1: first full sign-off
=======================

The first complete ``signoff run signoff/loess_h2s.toml -j 8`` ran on the layout of commit 8623f7c
(clock trees of run c2, detailed route, ECO, fill and GDS). It took 30 minutes. The verdict was
SIGNOFF FAIL, with 20 checks passed and nine failed.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - What failed
   * - lock, placement, size, grid, design, equiv, parasitics, corners, bench, lvs, coverage, macros,
       routing, gatesim, power, constrained, sdc, rtl, mutants, goals
     - pass
     -
   * - structure
     - fail
     - ``cfg_bresp[0]`` and ``cfg_rresp[0]`` constant, ten AXI address and protection inputs unread,
       none listed
   * - crossings
     - fail
     - 341 crossings in func and 2,359 in shift without an entry
   * - electrical
     - fail
     - 109 pins over the 320 ps slew limit at SS. The worst, 9.2 ns, are on one TIELO cell that
       drove 129 pins across the die. Clock leaf buffers took up to 391 ps where their branch
       buffers stood across the macro row.
   * - slack
     - fail
     - func: setup -102.7 ps on four scan input paths at SS, hold -3.3 ps (one register) and
       output hold -3.2 ps (four SDI outputs) at FF. shift: hold to -256.8 ps at SS on Gray
       pointers into synchronizers of another tree, reset ports to AXI outputs -551.5 ps,
       ``scan_out`` hold -70.3 ps.
   * - clocks
     - fail
     - One framer register's clock slew 164.7 ps at TT (limit 60), one port register 45.9 ps from the
       mean arrival at FF (limit 44.4)
   * - exceptions
     - fail
     - The two reset exceptions of the shift SDC had no reason
   * - ir
     - fail
     - Static drop 11.1% on VDD and 13.8% on VSS (limit 3%), growing from 1 mV over the macro row to
       77 and 97 mV at the north edge of the logic bands
   * - drc
     - fail
     - 46 markers of M6.W.2 (maximum M6 width) at y = 127.84 um, on the supply straps over the macro
       row. 38,031 markers in 17 rules that stock blocks also break are not judged.
   * - record
     - error
     - ``runs/signoff.csv`` had no row yet

Figures of the run: 52,625 placed cells, 8,048.6 um2 of cells, utilization 55.5%, die 50,299 um2,
605,620 um of wire, 0 routing violations, 149.5 mW on the workload, 2.2501 Gpixel/s, coverage
99.4% of lines and 99.2% of branches, mutants 29 of 30 and 19 of 20.

A second run (t1) took only the timing and crossing checks on the same layout with the shift SDC
holding ``scan_en``, ``scan_mode`` and the resets at 1, as the plan has it. The shift-mode reset paths
and the exceptions then passed, ``constrained`` passed in shift mode with no unclocked register, and
the shift-mode port reference was a framer register behind a clock gate, so sign-off clocks the gated
registers with ``scan_en`` held. The synchronizer and ``scan_out`` hold misses in shift mode stayed.

The next layout answers these runs: a tie cell per load, 15% slew margin in repair, branch clock
buffers moved over their loads and off the macro row, the clk_core pin beside the corridor, the
framer clock gates moved up the tree, a hold repair in shift mode at FF, and crossing and structure
entries in the configuration.
