f15: make signoff of branch eco-clock-wires (release 1.2)
==========================================================

Run f15 is ``make signoff RUN_NAME=f15`` in a fresh clone of commit 5ecd2af (branch
``eco-clock-wires``), laid out as CI lays out a checkout, started from an empty build folder at
18:52 with nothing pulled forward. The release run ``signoff run signoff/loess_h2s.toml --release -j
8 --out build/signoff/release`` started on the same build at 21:22, once the GDS was written, and
ended at 22:01. ``make signoff`` ended at 22:26 with exit status 0, after 3 hours 34 minutes.

Against run f14 (record :doc:`f14_release_run`) the commit changes only the ECO's route: it keeps
the routed wires of every net that no ECO step touched and routes the touched nets around them
(trial t16, record :doc:`t16_eco_kept_wires`), and make runs each route from one loop.

Result: **SIGNOFF PASS**, 29 checks passed, and frozen, antenna, rebuilt, levels and faults do not
apply. Every own check of ``make signoff`` passed. Every clock tree meets every clock limit of the
specification at SS in both modes. The commit is release 1.2.

Stages
------

Every database up to detailed route is byte for byte the same as run f14's (md5 of
``5_place.odb`` 7a5dfdae, ``6_cts.odb`` 2efc66a8, ``7_grt.odb`` 16914086, ``8_route.odb``
aab1be2b), so the two commits build the same routed layout and differ from the ECO's route on.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
     - Result
   * - Synthesis to placement
     - 11 min
     - 2.1 GB
     - the same as run f14
   * - Clock trees and hold repair
     - 22 min (the tree step 16)
     - 1.9 GB
     - the same as run f14
   * - Global route and repair
     - 10 min
     - 2.3 GB
     - 0 overflow, the same as run f14
   * - Detailed route (14 threads)
     - 52 min
     - 27.6 GB
     - 0 violations; setup +33.6 ps at SS, hold -7.8 ps at FF on 23 endpoints (both corners
       loaded), the same as run f14
   * - ECO, leaf, macro, repair and shift steps
     - 8.7 min
     - 2.4 GB
     - 9 leaf resizes, 21 macro branch resizes and 5 pads taken out, 462 new or resized cells,
       3 shift-mode hold cells, as in run f14 and trial t16
   * - ECO, route step (14 threads)
     - 44 min (detailed route 34)
     - 29.9 GB
     - route 1 of the loop: wires of 19 nets removed and of 55,358 kept; 1,569 violations after the
       first pass, 0 after the sixth; no DRT-1231; setup +33.2 ps at SS, hold +13.6 ps at SS and
       -5.7 ps at FF on 1 endpoint (both corners loaded)
   * - Fill, GDS and views
     - 2 min, then 28 min of view sessions
     - 2.4 GB
     - written

The ECO status line:

.. code-block:: text

   applied: 462 new or resized cells, 30 of them clock tree cells of the leaf and macro steps, and 5
   pads taken out; shift-mode hold at FF 3 cells (detailed route of the touched nets, route 1,
   wires of 55358 nets kept)

Clocks
------

``make signoff``'s clock check on the final database with the ECO's extraction (``9_eco.spef``), at
nominal delay. The register spread and the macro leads were reported and not judged by this check
at 5ecd2af. The check judges them at SS from commit dc285bc on; run again at that commit on this
build, it passed in both modes at SS and FF.

.. list-table:: Clock trees at SS, func, final database (ps)
   :header-rows: 1

   * - Figure
     - Limit
     - Run f14
     - Run f15
   * - clk_core insertion
     - 350
     - 236.0 to 295.0
     - 234.7 to 293.6
   * - clk_core skew, registers and macro pins
     - 80
     - 59.0
     - 58.9
   * - clk_core register spread
     - 40
     - 38.3
     - 37.0
   * - Macro leads, all 28 pins
     - 30 to 40
     - 30.9 to 37.6
     - 31.6 to 38.5
   * - clk_cfg spread, insertion from the clk_core port
     - 40, 420
     - 14.0, up to 308.4
     - 14.1, up to 308.4
   * - clk_hdmi spread, skew
     - 40, 80
     - 18.4, 45.9
     - 17.5, 46.3
   * - clk_sdi spread, skew
     - 40, 80
     - 26.9, 54.0
     - 20.7, 46.4
   * - clk_pass spread
     - 40
     - 23.1
     - 22.0

At FF, clk_core's skew is 50.0 ps and its spread 35.6 ps; the macro leads there are 15.0 to 35.2 ps,
where the specification sets the window at SS only. The shift-mode checks give the same register
figures, and clk_cfg, fed from the clk_core port in that mode, spreads over 14.1 ps. The sign-off
command's clocks check measured a worst clock slew of 53.7 ps against 60.

Sign-off
--------

The release run's verdict (``build/signoff/release``):

.. code-block:: text

   PASS  structure    7 of 7 items passed, 77 s
   PASS  equiv        6 of 6 items passed, 196 s
   PASS  electrical   13 of 13 items passed, 285 s
   PASS  slack        39 of 39 items passed, 293 s
   PASS  clocks       22 of 22 items passed, 1144 s
   PASS  routing      6 of 6 items passed, 1145 s
   PASS  drc          3 of 3 items passed, 2168 s
   PASS  rtl          7 of 7 items passed, 2343 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS loess_h2s: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The net that failed electrical in run f14, ``_25094_``, kept its routed wires and its 287.8 ps. The
largest slew at SS is now 301.9 ps (``output579/A``) against 320 ps.

.. list-table:: Sign-off slack, run f15, release run (ps)
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - +35.8
     - +120.9
     - +170.3
     - +18.6
     - +17.7
     - +8.7
   * - shift
     - +2,377.9
     - +2,518.0
     - +2,586.6
     - +31.5
     - +18.0
     - +8.7

Worst paths:

* Setup, func, SS, +35.8 ps: ``scan_in[13]`` to ``u_anc_formatter.used_words[2]`` (SI), a scan input
  timed against clk_core, as in runs f13 and f14. Next are ``scan_in[5]`` (+53.8) and
  ``scan_in[2]`` (+62.8).
* Hold, func and shift, FF, +8.7 ps: ``g_link[3].u_link_framer.out_store[160]`` (QN) to
  ``g_link[1].u_link_framer.out_store[54]`` (SI), a scan shift path of chain 10 inside clk_core,
  launched at 184.0 ps and captured at 214.1 ps. Next are ``out_store[95]`` to ``out_store[138]``
  of link 1 (+9.9) and ``out_store[7]`` of link 2 to ``out_store[117]`` of link 1 (+10.1).
* Hold, func, SS, +18.6 ps: ``pass_in[90]`` to ``u_pass_through.stage_1[90]``.

Both aims, 10 ps of setup and 5 ps of hold, are met. ``record`` passed against
``runs/signoff.csv``, which held run f13's figures.

Own checks of ``make signoff``, all passed:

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
   PASS signoff      build/signoff/loess_h2s/report.json

Hold buffers are 7.76% of the standard-cell area (6,249 buffers, 637.7 of 8,218.6 um2), SLVT 5.13%
of the cells, utilization 55.85%, every scan chain holds in shift mode at FF (worst SI pin +8.7 ps,
chain 10), and all 20 chains flush on the final netlist.

Layout: 53,931 standard cells, 8,218.6 um2, DRC 0, router violations 0, IR drop 2.14% (15.0 mV),
146.5 mW on the workload, wire length 615,762 um. ``f15_units.png`` and ``f15_clock_tree.png`` are
the final layout by unit and the clk_core tree; they are byte for byte the same as run f14's
pictures, since the pictures show cells and tree connections, not wires.

Misses by class
---------------

Each class as the stage that repaired it printed it; figures at the stage with both corners loaded
unless marked, and the final ones from the release run.

.. list-table::
   :header-rows: 1

   * - Class
     - Count and figure before
     - Cause
     - Fix
     - After
   * - Hold at FF after the tree, func
     - 955 endpoints, -40.5 ps (FF alone)
     - new clock arrival at each register
     - hold repair at FF in its own session, 3,011 buffers (tree stage)
     - +9.8 ps
   * - Shift-mode hold between trees
     - 112 endpoints, -42.2 ps (FF alone)
     - one test clock on five trees of different latency
     - hold repair with the shift constraints at FF, 1,684 buffers (tree stage)
     - +14.2 ps
   * - Hold at FF at global route
     - 281 endpoints, -76.3 ps
     - clk_cfg's latency mixed between corners with both loaded, as in run f5
     - global-route hold repair, 9 buffers
     - +7.9 ps
   * - Hold at FF after detailed route
     - 16 endpoints, -7.8 ps (the ECO's session on the routed parasitics)
     - routed wires shorter than estimated on short paths
     - ECO repair step, 419 hold buffers
     - +8.7 ps at sign-off
   * - Slew on the routed parasitics
     - 11 nets and the port ``scan_out[9]`` over 288 ps
     - long nets from small drivers
     - ECO repair step, 13 buffers
     - worst 301.9 ps at sign-off, limit 320
   * - Shift-mode hold at FF before the ECO's shift step
     - no endpoint under 0, +2.9 ps, 3 endpoints under the step's 10 ps margin
     - hold buffers of the repair step moved arrivals
     - ECO shift step, 3 buffers
     - +12.0 ps (step's estimate), +8.7 ps at sign-off
   * - clk_core register spread
     - 53.7 ps routed (derated)
     - extracted parasitics of long upper-tree clock nets
     - ECO leaf step, 9 resizes
     - 37.0 ps on the final database
   * - Macro clock leads
     - 8.9 to 36.4 ps routed
     - the same parasitics, and pads that late leaf resizes left in a branch
     - ECO macro step, 21 resizes and 5 pads taken out
     - 31.6 to 38.5 ps on the final database

Setup had no miss at any stage: +3.5 ps at SS after the tree stage, +10.6 ps after global route,
+33.6 ps after detailed route and +35.8 ps at sign-off.

Not checked or not met
----------------------

* The route step's retry on DRT-1231 and its full-route fall-back were not taken in this run; they
  have run only with a stand-in for the router (record :doc:`t16_eco_kept_wires`).
* The TT corner's clock figures were not taken by ``make signoff``; the integration notes' TT
  column comes from ``make check-clocks`` run once at the typical corner on this build.
* The hand-off hold table (``loess_h2s_hold.txt``), read with the hand-off shift constraints in
  which ``scan_en`` is a timed input, gives +4.05 ps at FF from ``scan_en`` to the SE pin of
  ``anc_drop_count[49]``, under the 5 ps aim. Sign-off holds ``scan_en`` by case analysis in both
  modes and does not time that path. No step of the flow repairs it.
* ``runs/signoff.csv`` was renewed from this build afterwards by ``signoff run --record`` (not a
  release run, which can't record), so later runs are compared with run f15's figures.
