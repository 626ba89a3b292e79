f8: make signoff at the release commit, and the release run
============================================================

Run f8 is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit 927e7cf, laid out as CI lays out a checkout, so that the lock check runs. It started from an
empty build folder at 12:38 and nothing was pulled into the clone during the run. Runs f6 (fc4729b)
and f7 (76b8523) had started the same way and were stopped, f6 in placement when the cfg_clk port's
padding was found and f7 in its tree stage when the ECO's route step changed (record
``e6_eco_rework``). Once the GDS was written, ``signoff run signoff/loess_h2s.toml --release -j 8
--out build/signoff/release`` was started on the same build, beside the rest of ``make signoff``;
both read the same final database, GDS and parasitics, which nothing changed after the GDS.

Commit 927e7cf is release 1.0. Both runs ended with SIGNOFF FAIL: one shift-mode endpoint misses
hold at FF by 0.4 ps. The design is not signed off.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
     - Result
   * - Synthesis to placement
     - 13 min
     - 2.1 GB
     - clk_core setup +38.8 ps with ideal clocks (run f5: +20.2 ps); no net over 40 loads
   * - Clock trees and hold repair
     - 12 min
     - 1.8 GB
     - 308 framer gate copies, 211 balancing buffers (run f5: 259); setup +4.7 ps at SS; hold at FF
       -38.9 ps on 843 endpoints before repair, +9.4 ps after; shift -37.2 ps on 50 endpoints,
       +14.8 ps after; hold buffers 6.76%
   * - Global route and repair
     - 10 min
     - 2.3 GB
     - 0 overflow (19.50% usage); 17 slew violations at a 20% margin, 27 buffers; setup +5.9 ps, hold
       +13.7 ps SS, -8.2 ps FF on 2 endpoints (both corners loaded)
   * - Detailed route (14 threads)
     - 51 min
     - 27.8 GB
     - 15,149 violations after iteration 0, 0 at the end; setup +16.2 ps, hold +3.5 ps SS, -16.7 ps FF
       (12 endpoints)
   * - ECO, repair step
     - 3 min
     - 2.4 GB
     - setup: no endpoint under 15 ps; slew: 11 pins over 288 ps, 11 buffers; hold: 387 endpoints
       under 12 ps, 406 delay cells (RSZ-0064 on a few); 417 new or resized cells
   * - ECO, route step (14 threads)
     - 47 min
     - 27.2 GB
     - every wire removed, full detailed route from the guides: 15,803 violations after iteration 0,
       0 at the end, in one attempt; status ``applied: 417 new or resized cells (full detailed
       route, attempt 1)``; setup +12.3 ps SS, hold +2.7 ps SS
   * - Fill and GDS
     - 2 min
     - 1.5 GB
     - GDS written
   * - Views
     - 22 min in OpenROAD sessions
     - 2.4 GB
     - hand-off folder complete, every model check passes
   * - Release run of the sign-off command
     - 40 min
     -
     - SIGNOFF FAIL, see below

With both corners in one session the ECO's final timing read -16.9 ps of hold at FF on 3 endpoints.
A session with only the FF views and the func constraints, on a copy of the ECO's database and its
extraction, found no func hold miss (worst +10.0 ps, clk_pass); with the shift constraints it found
one, -0.4 ps on ``u_input_fifo.u_write_pointer_sync.first_stage[3]`` D, the one that sign-off then
reported.

Sign-off
--------

The release run's lines (``build/signoff/release``, the same as ``make signoff``'s own sign-off
command on this build):

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 234 s
           fail pending/*: nothing fails under the pending row loess_h2s:electrical: remove the row
   FAIL  slack        38 of 39 items passed, 243 s
           fail hold/shift/FF: -0.000394 ns (at least 0), u_input_fifo.u_write_pointer_sync.data_in[3]$_SDFF_PP0_/QN to u_input_fifo.u_write_pointer_sync.first_stage[3]$_DFF_P_/D; 1 of 24298 endpoints miss, by 0.000394 ns in all
   SIGNOFF FAIL loess_h2s (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

``make signoff``'s own run of the sign-off command, without ``--release``, judged the same build
with the same items and ended, in ``build/signoff/signoff.log``:

.. code-block:: text

   SIGNOFF FAIL loess_h2s (not signed off): 26 passed; failed: electrical; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

There the hold miss counted as open under the commit's pending row for slack, and ``record`` wrote
16 figures to ``runs/signoff.csv`` instead of comparing them. Every slew and capacitance item passed
at every corner in both modes: the electrical check failed in both runs only because the commit
still carried run f5's pending row for slew, which is now removed. Every
other check passed: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure,
crossings, placement, macros, grid, routing, power, ir, drc, lvs, corners, parasitics, clocks,
constrained, exceptions, sdc, goals and record.

.. list-table:: Sign-off slack, run f8 (ps)
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - +15.6
     - +146.8
     - +191.7
     - +20.5
     - +16.9
     - +9.7
   * - shift
     - +2,392.5
     - +2,526.5
     - +2,592.9
     - +29.1
     - +17.1
     - -0.4

Worst setup at SS: the core reset's synchronizer to the enable of framer gate copy ``clkgate_94``,
+15.6 ps. The failing endpoint is the first stage of the HDMI write pointer's synchronizer. In shift
mode one test clock drives every tree, so its D input, launched on clk_hdmi's tree and captured on
clk_core's, is timed for hold between trees whose latencies differ; the flow repairs shift-mode hold
only at its tree stage, and the post-route ECO repairs hold under the func constraints, where this
path is a crossing. The layout: 53,757 standard cells besides taps and fill, 8,139.9 um2,
utilization 55.69%, 613,726 um of wire, router and DRC 0 violations, IR drop 2.14% (15.0 mV), power
143.6 mW. ``--record`` wrote ``runs/signoff.csv`` from this run.

Own checks
----------

.. code-block:: text

   PASS gds          build/signoff/gds.log
   PASS eco          build/pd/9_eco_status.txt
   PASS views        build/signoff/views.log
   PASS hold-buffers build/pd/hold_buffers.txt
   PASS vt           build/pd/vt_share.txt
   PASS utilization  build/pd/utilization.txt
   PASS shift-hold   build/pd/shift_hold.txt
   PASS clocks       build/pd/check_clocks_*.txt
   PASS floorplan    build/pd/logs/check_floorplan.log
   PASS constraints  build/signoff/constraints.log
   PASS xreset       build/xreset/xreset.log
   PASS scan-shift   build/scan/final/scan.log

Hold buffers 7.98% of the standard-cell area (6,367), SLVT 4.60% of cells, utilization 55.69%. The
shift-hold check, which times the scan inputs of each chain, has every chain at +9.7 ps or more;
it does not cover functional D inputs, where the sign-off miss is.

Clock trees on the extracted layout (``make check-clocks`` on the final database, func):

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
     - Limit
   * - clk_core latest sink
     - 296.2
     - 242.7
     - 216.4
     - 350
   * - clk_core skew
     - 74.5
     - 69.4
     - 67.6
     - 80
   * - clk_core register spread
     - 61.9
     - 56.6
     - 54.6
     - 40 (specification)
   * - cfg_clk port against the clk_cfg register mean
     - -25.3
     - -24.9
     - -25.4
     - reported
   * - clk_cfg latest sink (from the clk_core port)
     - 308.2
     - 226.1
     - 181.1
     - 420

The TT column is the same check run once at the typical corner (``CLOCK_CORNERS=typical``) on a
copy of the final database. At the tree stage, on placement estimates, the clk_core registers
spread over 33.8 ps at SS; detailed routing and the ECO's delay cells widened that to 61.9 ps.
Macro leads at SS: -29.9 to 38.8 ps against the specification's 30 to 40 (listed in
``signoff/pending``). The cfg_clk port, 612.8 ps at SS in run f5, is now 275.2 ps, 25.3 ps ahead of
the clk_cfg register mean.

Hand-off
--------

``make views`` built ``build/pd/handoff`` from this run's final database. The model checks pass in
every mode and corner; every interface is within 0.01 ps of the block, except the AXI inputs'
common-path credit, which the model cannot carry (25.9 ps pessimistic at SS, as in run v1). The
manifest names the run ``local``, since ``RUN_NAME`` was not set.

What is open
------------

* Shift-mode hold at FF, -0.4 ps on one endpoint. The fix is in the flow: the post-route ECO times
  only the func constraints. A repair session with the shift constraints at FF, like the tree
  stage's, belongs in the ECO's repair step. Not made in this session.
* The clk_core register spread (61.9 ps) and the macro leads, against the specification's clock
  tree budget.
* The cause of the incremental router's DRT-1231 is not established; the ECO routes in full
  instead, at about 45 minutes.
