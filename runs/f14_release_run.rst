f14: make signoff of branch tree-feeders with the port buffer fix
==================================================================

Run f14 is ``make signoff RUN_NAME=f14`` in a fresh clone of commit 5d87cdc (branch
``tree-feeders``), laid out as CI lays out a checkout, started from an empty build folder at 11:43
with nothing pulled forward. The release run ``signoff run signoff/loess_h2s.toml --release -j 8
--out build/signoff/release`` started on the same build at 14:40, once the GDS was written, and
ended at 15:15. Against run f13 (record :doc:`f13_release_run`) the commit adds the ECO's port slew
buffer fix (954b7b6), one buffer-removal procedure for the tree stage and the ECO (81596c0), the tree
stage's loops in name order, and ``runs/signoff.csv`` as run f13 recorded it.

Result: **SIGNOFF FAIL**, 28 checks passed and one failed: ``electrical``, on the slew of one net at
SS (below). structure, equiv and rtl, which failed in run f13 on the port buffer, pass, and so does
record against run f13's figures. Every own check of ``make signoff`` passed, the clock check
among them: every clock tree meets every clock limit of the specification at SS in both modes,
clk_core's register spread (38.3 ps) and all 28 macro leads (30.9 to 37.6 ps) included, which no
earlier routed run in the runs table did. Release 1.1 (run f10) stays the signed-off build.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
     - Result
   * - Synthesis to placement
     - 16 min
     - 2.1 GB
     - placed database identical to runs f8, f10, f11 and f13 (7a5dfdae)
   * - Clock trees and hold repair
     - 25 min (the tree step 19)
     - 1.9 GB
     - the tree step's summary lines equal run f13's; setup +3.5 ps at SS; hold at FF +9.8 ps, shift
       +14.2 ps; hold buffers 6.43%
   * - Global route and repair
     - 10 min
     - 2.3 GB
     - 0 overflow (19.55% usage); setup +10.6 ps at SS, hold +7.9 ps at FF (both corners loaded)
   * - Detailed route (14 threads)
     - 56 min
     - 27.7 GB
     - 0 violations; setup +33.6 ps at SS, hold +10.0 ps at SS and -7.8 ps at FF on 23 endpoints
       (both corners loaded)
   * - ECO, leaf step
     - 3.8 min
     - 1.1 GB
     - 9 resizes; clk_core registers from 53.7 to 37.5 ps of spread (35.7 nominal) on the routed
       parasitics
   * - ECO, macro step
     - 1.7 min
     - 1.1 GB
     - 21 resizes and 5 pads taken out; macro leads 31.8 to 38.2 ps (clk_core), 32.1 to 35.1
       (clk_hdmi) and 33.3 to 35.3 (clk_sdi) on the routed parasitics
   * - ECO, repair step
     - 3.5 min
     - 2.4 GB
     - 5 pads out, 13 slew buffers for 11 nets and the port ``scan_out[9]``, 419 hold buffers, 462
       new or resized cells (30 of them the two steps' clock cells)
   * - ECO, shift step
     - 1.2 min
     - 1.7 GB
     - shift hold at FF +2.9 ps before, +12.0 ps after, 3 cells
   * - ECO, route step (14 threads)
     - 57 min
     - 27.1 GB
     - full detailed route from the guides, 0 violations; setup +30.5 ps at SS, hold +11.1 ps at SS
       and -5.8 ps at FF on 1 endpoint (both corners loaded)
   * - Fill and GDS
     - 2 min
     - 1.5 GB
     - written

The clk_core tree at each stage
-------------------------------

Clock check at SS, func, nominal delays. The routed and the leaf-step figures are the ECO steps' own
lines on the routed parasitics (derated where marked); the final figures are ``make signoff``'s
clock check on the final database with the ECO's extraction (``9_eco.spef``):

.. list-table:: Clock trees at SS, func, run f14 (ps)
   :header-rows: 1

   * - Figure
     - Routed, before the ECO
     - After the leaf and macro steps (routed parasitics)
     - Final
   * - clk_core register spread (limit 40)
     - 53.7 (derated)
     - 37.5 derated, 35.7 nominal
     - 38.3
   * - clk_core skew (limit 80)
     - not taken
     - not taken
     - 59.0
   * - clk_core insertion (limit 350)
     - not taken
     - not taken
     - 236.0 to 295.0
   * - Macro leads, all domains (30 to 40)
     - 8.9 to 36.4 (the macro step's lines)
     - 31.8 to 38.2
     - 30.9 to 37.6
   * - clk_hdmi spread, skew
     - not taken
     - 17.5 (spread)
     - 18.4, 45.9
   * - clk_sdi spread, skew
     - not taken
     - 21.2 (spread)
     - 26.9, 54.0
   * - clk_cfg, clk_pass spread
     - not taken
     - 14.7, 23.1
     - 14.0, 23.1

At FF the check gives clk_core skew 50.8 ps and spread 36.7 ps, clk_sdi skew 58.5 ps; the macro
leads at FF are 14.1 to 36.3 ps, where the specification asks for the window at SS only. The
shift-mode checks at SS and FF give the same clk_core, clk_hdmi, clk_sdi and clk_pass figures.

The ECO's full route moved the spread from 35.7 ps nominal to 38.3 ps, within the limit this time,
and the lowest macro lead from 31.8 to 30.9 ps. The margins to the limits after that route are 1.7
ps and 0.9 ps.

Sign-off
--------

The release run's verdict (``build/signoff/release``):

.. code-block:: text

   PASS  structure    7 of 7 items passed, 62 s
   PASS  equiv        6 of 6 items passed, 123 s
   FAIL  electrical   11 of 13 items passed, 212 s
           fail slew/func/SS: 4 pins over; worst _51520_/A 0.3585 ns (at most 0.32), _59208_/A 0.3584 ns (at most 0.32)
           fail slew/shift/SS: 4 pins over; worst _51520_/A 0.3585 ns (at most 0.32), _59208_/A 0.3584 ns (at most 0.32)
   PASS  slack        39 of 39 items passed, 220 s
   PASS  clocks       22 of 22 items passed, 830 s
   PASS  routing      6 of 6 items passed, 1235 s
   PASS  drc          3 of 3 items passed, 1892 s
   PASS  rtl          7 of 7 items passed, 2114 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL loess_h2s (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults

The four pins are the loads of one net, ``_25094_``: an OR2x2 (LVT) at (205.5, 25.1) um drives an
AND5x1 beside it and four cells about 150 um away at (227 to 245, 141 to 160) um, with 27.9 fF of
wire. On the routed database before the ECO its slew at those loads was 287.8 ps, just under the
repair step's threshold of 288 ps (the limit of 320 ps less 10%), so the repair step left it. The
ECO's route laid the net out again, no ECO step having touched it, and its slew came out at 358.5
ps. The same comparison over every pin above 200 ps (1,298 pins on the routed parasitics, 1,325 on
the final ones, probe sessions outside ``make signoff``): the median pin changed by nothing, the
99th percentile by +5.8%, and seven pins by +25 to +37%, among them this net's four and
``output637/A`` (227.1 to 308.9 ps). So a wider threshold would not cover it either: the cause is
that the ECO's route lays out again nets that its repair judged on the routed parasitics. The same
cause moved run f13's clock spread after its leaf step.

The fix, on branch ``eco-clock-wires`` and not yet in a full run: the route step keeps the routed
wires of every net that no ECO step touched, and routes only the touched nets around them (trial
t16, record :doc:`t16_eco_kept_wires`).

Own checks of ``make signoff``, all passed: gds, eco, views, hold-buffers (7.76%, 6,249 buffers,
637.7 of 8,218.6 um2), vt (SLVT 5.13% of cells), utilization (55.85%), shift-hold (every chain
positive, worst SI pin +8.6 ps), clocks (every limit in both modes at SS and FF), floorplan,
constraints, xreset, and scan-shift (all 20 chains flush). ``make signoff``'s own run of the
sign-off command failed on electrical alone, and ``make signoff`` ended at 15:48 with an error,
after 4 hours 5 minutes:

.. code-block:: text

   SIGNOFF FAIL loess_h2s (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults
   FAIL signoff      build/signoff/loess_h2s/report.json

Layout: 53,931 standard cells, 8,218.6 um2, DRC 0, router violations 0, IR drop 2.14% (15.0 mV),
146.5 mW on the workload, worst clock slew 52.5 ps, wire length 615,664 um.

.. list-table:: Sign-off slack, run f14, release run (ps)
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - +28.2
     - +113.7
     - +163.1
     - +16.3
     - +15.4
     - +5.9
   * - shift
     - +2,368.8
     - +2,518.0
     - +2,586.4
     - +30.8
     - +18.6
     - +5.9

Worst paths:

* Setup, func, SS, +28.2 ps: ``scan_in[13]`` to ``u_anc_formatter.used_words[2]`` (SI), a scan input
  timed against clk_core, as in run f13; next ``scan_in[5]`` (+52.6) and ``scan_in[2]`` (+63.0).
* Hold, func and shift, FF, +5.9 ps: ``sdi0_data[10]`` (QN) to ``sdi0_data[20]`` (SI), a scan
  shift path inside clk_sdi; next ``g_link[3].u_line_buffer.g_bank[0].u_bank.write_data[105]`` to
  ``write_data[6]`` (SI), +8.6 ps. Both aims, 10 ps of setup and 5 ps of hold, are met.

``record`` passed against ``runs/signoff.csv``, which holds run f13's figures: setup +28.2 ps
against f13's +41.6 (within 17.8 ps), power 146.49 mW against 146.46.

``f14_units.png`` and ``f14_clock_tree.png`` are the final layout by unit and the clk_core tree.

Not checked or not met
----------------------

* Sign-off: electrical fails on the slew of one net (above). Release 1.1 (run f10) stays the
  signed-off build, and this branch is not merged.
* The tree stage's database was not compared bit for bit with another run of the same commit; its
  summary lines equal run f13's, and its buffer names now follow net names instead of handles.
* The TT corner's clock figures were not taken for this run.
