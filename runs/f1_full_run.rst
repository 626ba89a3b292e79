f1: full run from a clean checkout
==================================

Run f1 is a clean clone of the repository built by make, stage by stage, and finished by ``make
signoff``. It answers the first full sign-off run (s1) with the new outline, clk_core pin, tie
cells, slew margins, clock-tree steps, shift-mode hold repair and power grid. The clone was pulled
forward twice while it ran, each time from the stage whose inputs changed: the power grid (commit
da4912a, which restarted the run from the grid) and the clock port nets (commit eed8f1c, from
global routing). Figures are at SS with 5% OCV unless a corner is named.

Placement
---------

.. code-block:: text

   clock          WNS ps       TNS ps    failing
   clk_core         37.7          0.0          0
   clk_cfg         371.7          0.0          0
   clk_hdmi        630.5          0.0          0
   clk_sdi         875.9          0.0          0
   clk_pass        140.3          0.0          0
   Design area 26502 um^2 54% utilization.

Ideal clocks, flow SDC. Each tie load got its own cell (324 TIEHI cells).

Clock trees
-----------

The framer clock gates moved up the tree to the clk_core root and trunk nets, 336 buffers balance
the trees, and the hold repair at FF ran in both modes:

.. code-block:: text

   slow  setup WNS      5.6 ps TNS        0.0 ps failing      0
   slow  hold  WNS     10.8 ps TNS        0.0 ps failing      0
   before: fast  hold  WNS    -52.5 ps TNS    -9687.0 ps failing   1018
   after:  fast  hold  WNS      9.9 ps TNS        0.0 ps failing      0
   shift before: fast  hold  WNS    -97.7 ps TNS    -6511.4 ps failing    202
   shift after:  fast  hold  WNS     14.9 ps TNS        0.0 ps failing      0
   hold buffers 4909, 501.0 um2 of 7952.4 um2 cell area (6.30%)

``make check-clocks`` at SS on the placement estimates:

.. code-block:: text

   domain      regs macros     min     max    mean    skew ins_lim skew_lim  verdict
   clk_core    8226     22   295.8   400.1   351.7   104.3   350.0    80.0  FAIL
   clk_cfg      755      0   299.6   313.7   308.0    14.1   420.0    80.0  pass
   clk_hdmi     553      2   186.3   235.0   227.5    48.7   350.0    80.0  pass
   clk_sdi      561      4   217.3   266.9   252.5    49.6   350.0    80.0  pass
   clk_pass     864      0   198.4   214.9   208.5    16.6   350.0    80.0  pass

clk_core's mean fell from 442.8 ps (c2) to 351.7 ps, but its latest leaves and its skew still miss.
One framer clock gate was tied to a net 150 um away, and its unbuffered wire took 110 ps, so its
registers are the latest. A trial tree that feeds such a gate through a buffer every 40 um gave
338.2 ps mean, 373.9 ps max and 101.6 ps skew on the same placement. It was not taken into this
run, and the macro branches, whose lead reaches 66 ps, still set most of the skew.

Global route
------------

No overflow (19.35% of the resources used, 706,012 um of wire). Before and after repair on the
global routes:

.. code-block:: text

   before: slow max WNS -16.1 ps (5 endpoints), fast min WNS -44.4 ps (257 endpoints)
   slow  max  WNS      1.6 ps TNS        0.0 ps failing      0
   slow  min  WNS     11.2 ps TNS        0.0 ps failing      0
   fast  max  WNS    160.4 ps TNS        0.0 ps failing      0
   fast  min  WNS      8.8 ps TNS        0.0 ps failing      0

The first detailed route of this database stopped after six minutes with DRT-0255: the clk_core
pin, now beside the corridor, found no path to its port buffer between the M2 rails at the core
edge. Global routing now takes the tree builder's double-spacing rule off the four clock port
nets, but the second detailed route stopped the same way: the pin, placed by location in the
floorplan, was 12 nm off the M5 track grid. Global routing now also moves every signal pin onto its
track, and the third detailed route finished. The snap belongs in the floorplan stage, where the pin
is placed, and moves there with the next full run.

Detailed route
--------------

Detailed routing of the second global route took 89 minutes at 8 threads and 25.3 GB. The
violation count went 15,504, 1,790, 1,071, 25, 9, 9 and 0 over the router's passes, with 607,512 um
of wire and 538,229 vias. On the extracted parasitics:

.. code-block:: text

   slow  max  WNS     13.4 ps TNS        0.0 ps failing      0
   slow  min  WNS     -7.5 ps TNS      -27.2 ps failing      6
   fast  max  WNS    170.4 ps TNS        0.0 ps failing      0
   fast  min  WNS    -15.7 ps TNS     -204.8 ps failing     37

Setup came out 11.8 ps better than at global route, and hold 23 to 25 ps worse, which the ECO
stage repairs.

ECO
---

The ECO stage found 4 slew violations and 468 hold endpoints, inserted 4 buffers and 471 hold
buffers, and routed the 946 nets of the 475 new or resized cells again. Its detailed route went from
898 to 91 violations in two passes and then stopped with DRT-1231: the SE pin of
``g_link[2].u_line_buffer.g_bank[1].u_bank.write_data[25]``, a flop the ECO did not touch, had no
access point. The signoff help describes the same failure and its remedy (destroy the wires of the
nets on such pins as well, and route again), which the flow does not have yet. ``make signoff``
from a clean checkout therefore stops at the ECO stage.

So that the sign-off command could judge this layout, the routed database and its parasitics
(``8_route.odb`` and ``8_route.spef``) were copied to the ECO stage's outputs by hand, and the
finish stage (``flow/finish.tcl``, fill, DEF) and the GDS step of the Makefile were run on them by
hand. The views were not written. Everything below is on that database: the routed layout without
the ECO's hold repair.

Sign-off
--------

``signoff run signoff/loess_h2s.toml -j 8`` in the clone took 25 minutes. Verdict SIGNOFF FAIL with
24 checks passed, against 20 in run s1. ``lock`` was not applicable there, since the clone's folder
has no locked files beside it (it passes in the project's own folder, as in s1).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - placement, size, structure, grid, design, equiv, rtl, gatesim, bench, coverage, mutants,
       crossings, lvs, routing, macros, power, ir, corners, parasitics, constrained, exceptions,
       sdc, goals, drc
     - pass (IR drop 2.03% on VDD and 2.14% on VSS; 145.6 mW; DRC on the 105 windows sampled,
       48,401 markers in 15 rules that stock blocks also break not judged)
   * - slack
     - setup met everywhere (worst +13.7 ps). Hold: func -7.5 ps at SS (6 endpoints), -5.6 ps at TT
       (7), -15.7 ps at FF (34); shift -41.6 ps at SS (6), -32.9 ps at TT (8), -34.3 ps at FF (38),
       worst on ``scan_in[7]`` into a line-buffer scan input
   * - clocks
     - three framer registers see 217.9 ps of clock slew at TT (limit 60), in both modes
   * - electrical
     - two output buffer inputs at 323.2 and 322.2 ps of slew against 320 ps at SS
   * - record
     - ``runs/signoff.csv`` not written

Own checks on the same database (``build/signoff`` of the clone):

.. code-block:: text

   PASS vt            SLVT 4.67% of 52,632 cells (5.24% of area)
   PASS utilization   55.46% (cells, taps, macros), die 50,299.45 um2, core 49,308.83 um2
   FAIL shift-hold    chains 1, 4, 5, 7, 10, 11 miss on SI pins by 2.2 to 13.2 ps at FF
   FAIL clocks        clk_core max 381.5 ps, mean 344.3 ps, skew 106.6 ps at SS; 87.2 ps skew at FF
   PASS hold-buffers  5,619 buffers, 573.5 of 8,026.1 um2 (7.14%)
   PASS constraints   no unclocked register or unconstrained endpoint on the final database
   PASS floorplan
   PASS xreset
   PASS scan-shift    20 chains flushed in 651 cycles on the final netlist

Against run s1, the tie, slew, IR drop, DRC, crossings, structure, exception and shift-mode reset
misses are gone, and setup is met. What remains is the hold that the ECO was to repair, the clk_core
tree, three clock pins and two output pins, and the ECO stage itself.
