f2: full run from a clean checkout, make signoff to the end
===========================================================

Run f2 is ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of the repository, first at
commit 8e7669b. It answers run f1 with the scan-input hold margin of the flow SDC, buffers for far
clock sinks, the ECO stage's status file and the TT timing view. The clone was pulled forward
twice, each time before the stage whose inputs changed ran: to commit 428ef76 after the first
global route (hold margin back to 10 ps, below), which restarted the run from global routing, and
to commit 7707013 during the first detailed route (ECO stage only). All stages ran by make, and
``make signoff`` ran through to its summary without a hand step. After the run, the ECO stage's
status lines went into one procedure and an unused variable left it; make runs that stage again
from then on, with the same steps, and that rerun has not been made. Figures are at SS with 5% OCV
unless a corner is named.

Placement and clock trees
-------------------------

Synthesis, floorplan, scan, grid and placement gave the same figures as run f1 (clk_core +37.7 ps
at placement, 54% utilization). The tree stage fed six far clock sinks through nine buffers:

.. code-block:: text

   Far sink: g_link[1].u_link_framer.stage2_word[21]$_DFF_P_ 134.4 um from clkbuf_2_2_0_g_link[1].u_framer_gate.gated_clk, 3 buffers
   Far sink: g_link[0].u_link_framer.stage1_word[28]$_SDFF_PP0_ 117.5 um from clkbuf_2_2_0_g_link[0].u_framer_gate.gated_clk, 2 buffers
   Far sink: g_link[0].u_link_framer.reads_open$_SDFFE_PP0P_ 71.7 um from clkbuf_2_2_0_g_link[0].u_framer_gate.gated_clk, 1 buffers
   (three clk_hdmi registers at 52.9 to 57.8 um, one buffer each)

After the trees (``6_cts_timing.txt``):

.. code-block:: text

   slow  setup WNS      5.6 ps TNS        0.0 ps failing      0
   slow  hold  WNS     10.8 ps TNS        0.0 ps failing      0
   after:  fast  hold  WNS      9.9 ps TNS        0.0 ps failing      0
   shift after:  fast  hold  WNS     14.9 ps TNS        0.0 ps failing      0
   hold buffers 4894, 499.5 um2 of 7953.8 um2 cell area (6.28%)

Global route
------------

No overflow (19.37% of the resources used, 706,643 um of wire). The first global route had a hold
margin of 20 ps, and its repair found 5,894 endpoints under it, against 655 at 10 ps in run f1. It
was stopped during that repair and the margin went back to 10 ps (600 endpoints, 664 buffers):

.. code-block:: text

   before: slow max WNS -11.5 ps (5 endpoints), fast min WNS -43.4 ps (264 endpoints)
   slow  max  WNS    -35.0 ps TNS      -51.2 ps failing      2
   slow  min  WNS     11.9 ps TNS        0.0 ps failing      0
   fast  max  WNS    157.8 ps TNS        0.0 ps failing      0
   fast  min  WNS      9.9 ps TNS        0.0 ps failing      0

The two setup misses are ``scan_in[0]`` and ``scan_in[6]`` into their first flops: hold repair at
FF, with setup violations allowed, put three HB4 delay cells on each, about 350 ps at SS, against a
setup window of half a clk_core period. This is why the ECO's hold repair now keeps 10 ps of setup
slack.

Detailed route and ECO
----------------------

Detailed routing took 84 minutes at 8 threads (25.6 GB); the violations went 15,987, 1,653, 1,082,
19, 7, 7 and 0. On the extracted parasitics:

.. code-block:: text

   slow  max  WNS    -13.4 ps TNS      -13.4 ps failing      1
   slow  min  WNS     -5.8 ps TNS      -18.7 ps failing      4
   fast  max  WNS    184.3 ps TNS        0.0 ps failing      0
   fast  min  WNS    -24.1 ps TNS     -209.7 ps failing     24

The ECO stage (42 minutes at 14 threads, 29.5 GB) turned the delay cell ahead of the failing scan
input into a buffer, inserted 2 slew buffers and 446 hold buffers, padded the 449 new or resized
cells by one site and routed their 890 nets again. Its detailed route went 800, 79, 69, 1, 1 and 0
violations and finished; no pin lost its access point. Status: ``applied: 449 new or resized
cells``. With the flow's constraints afterwards (the scan inputs read 50 ps early for hold):

.. code-block:: text

   slow  max  WNS      2.1 ps TNS        0.0 ps failing      0
   slow  min  WNS     -2.7 ps TNS       -2.7 ps failing      1
   fast  max  WNS    183.7 ps TNS        0.0 ps failing      0
   fast  min  WNS    -21.5 ps TNS      -32.8 ps failing      3

The hold repair left some endpoints short of its 12 ps margin (RSZ-0064); the worst, ``scan_in[9]``
into ``g_link[0].u_link_framer.queue_store[47]``, is short only against the flow's early reading
of the scan inputs. Sign-off, below, finds no hold miss in either mode.

Sign-off
--------

``make signoff`` wrote (the sign-off command took 29 minutes after the GDS and views):

.. code-block:: text

   PASS gds          build/signoff/gds.log
   PASS eco          build/pd/9_eco_status.txt
   PASS views        build/signoff/views.log
   PASS vt           build/pd/vt_share.txt
   PASS utilization  build/pd/utilization.txt
   PASS shift-hold   build/pd/shift_hold.txt
   FAIL clocks       build/pd/check_clocks_*.txt
   PASS floorplan    build/pd/logs/check_floorplan.log
   PASS constraints  build/signoff/constraints.log
   PASS xreset       build/xreset/xreset.log
   PASS scan-shift   build/scan/final/scan.log
   PASS hold-buffers build/pd/hold_buffers.txt
   FAIL signoff      build/signoff/loess_h2s/report.json

The sign-off command's verdict was SIGNOFF FAIL with 24 checks passed. Its four failures (slack,
clocks, electrical, record) name only rows of ``signoff/pending`` under which nothing fails any
more: hold in both modes at every corner, the clock slew of the framer registers, the two output
slews, and the record, which this run wrote (16 figures into ``runs/signoff.csv``). Lock was not
applicable in the clone's folder. Figures from its report:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup, worst of both modes and three corners
     - +4.2 ps (func, SS)
   * - Hold, worst
     - func +14.0 ps SS, +15.0 ps TT, +9.2 ps FF; shift +12.2 ps SS, +5.6 ps TT, +0.3 ps FF
   * - Placed cells, cell area
     - 53,026 cells, 8,067.6 um2; die 50,299 um2; utilization 55.54%
   * - Wire, vias, router violations, DRC
     - 608,680 um, 541,047 vias, 0, 0 (48,684 markers in the rules that stock blocks also break)
   * - Power, IR drop
     - 145.7 mW on the workload, 2.14% (15.0 mV)

Own checks (``build/pd`` of the clone):

.. code-block:: text

   SLVT 4.65% of 53,026 cells (5.24% of area)
   utilization 55.54% (cells, taps and macros), die 50,299.45 um2, core 49,308.83 um2
   hold buffers 6,004, 612.74 of 8,067.62 um2 (7.60%, budget 10%)
   shift-mode hold at FF: every chain passes, worst 6.7 ps (scan_out of chain 16)
   clocks, func, SS: clk_core 265.0 to 372.1 ps, mean 340.6, skew 107.1 (FAIL: 350, 80);
     registers 310.4 to 372.1 (spread 61.7); clk_cfg 301.3 mean from the clk_core port;
     clk_hdmi skew 64.3, clk_sdi 32.4, clk_pass 51.7
   clocks, func, FF: clk_core skew 89.7 (FAIL), the others pass

Views: LEF, netlist, and Liberty and SPEF at SS, TT and FF, each corner in a session of its own.

The clk_core pin is still moved onto its M5 track in the global-route stage, not where it is placed
in the floorplan, as run f1's record proposed.

What it decided
---------------

The layout meets timing in both modes at every corner and every sign-off check passes once the
stale rows leave ``signoff/pending``; that was judged again in the project's own folder (run s2).
The clk_core tree stays over our own insertion and skew limits: its macro clock pins arrive -0.8
to 75.7 ps before the register mean (planned 30 to 40 ps), and its registers spread over 61.7 ps
(planned 40 ps).
