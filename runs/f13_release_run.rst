f13: make signoff of branch tree-feeders with the new ECO steps
================================================================

Run f13 is ``make signoff SIGNOFF_FLAGS=--record RUN_NAME=f13`` in a fresh clone of commit b24f1db
(branch ``tree-feeders``), laid out as CI lays out a checkout, started from an empty build folder at
06:06 with nothing pulled forward. The release run ``signoff run signoff/loess_h2s.toml --release
-j 8 --out build/signoff/release`` started on the same build at 09:04, once the GDS was written. The
commit carries the tree stage of runs c16 and c18, the ECO's leaf and macro steps as trial t12 left
them (record :doc:`t12_eco_trial`), and the ECO fixes of run f11 (record :doc:`f11_tree_run`).

Run f12, a clean run of the commit before (f8dc1d1), was stopped in global route at 06:06 when trial
t12 had shown the new ECO steps; its placed database had the checksum of runs f8, f10 and f11.

Result: **SIGNOFF FAIL** on structure, equiv and rtl, all on one cause in the ECO (below, fixed on
the branch, not yet run in full), and on record, which compares the figures with run f10's. Every
other item of the release run passed, among them slack, electrical, clocks, routing, drc and lvs. The clock trees are the best of any routed run: clk_hdmi
and clk_sdi meet every clock limit of the specification, and clk_core misses only its register spread
(41.7 ps against 40) and one macro lead (43.1 ps against 40).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
     - Result
   * - Synthesis to placement
     - 17 min
     - 2.1 GB
     - placed database identical to runs f8, f10 and f11 (7a5dfdae)
   * - Clock trees and hold repair
     - 24 min (the tree step 19)
     - 1.9 GB
     - setup +3.5 ps at SS; hold at FF +9.8 ps, shift +14.2 ps; hold buffers 6.43%; the same
       figures as run f11, but not the same database (below)
   * - Global route and repair
     - 9 min
     - 2.3 GB
     - 0 overflow (19.54% usage); setup +9.5 ps at SS, hold +7.0 ps at FF (both corners loaded)
   * - Detailed route (14 threads)
     - 58 min
     - 27.8 GB
     - 0 violations; setup +53.9 ps at SS, hold +8.0 ps at SS and -11.6 ps at FF on 35 endpoints
       (both corners loaded)
   * - ECO, leaf step
     - 4.7 min
     - 1.1 GB
     - 15 resizes; clk_core registers 54.6 to 38.2 ps of spread (nominal) on the routed parasitics
   * - ECO, macro step
     - 1.1 min
     - 1.1 GB
     - 20 resizes and 5 pads taken out; all 28 macro leads 32.1 to 37.3 ps on the routed parasitics
   * - ECO, repair step
     - 2.5 min
     - 2.4 GB
     - 5 pads out, 21 slew buffers for 17 nets and one port, 433 hold buffers, 489 new or resized
       cells (35 of them the two steps' clock cells); ``check_placement`` passed
   * - ECO, shift step
     - 0.8 min
     - 1.7 GB
     - shift hold at FF +2.6 ps before, +10.8 ps after, 3 cells
   * - ECO, route step (14 threads)
     - 56 min
     - 27.6 GB
     - full detailed route from the guides, 0 violations; setup +30.6 ps at SS, hold +15.2 ps at SS
       and -5.3 ps at FF on 1 endpoint (both corners loaded)
   * - Fill and GDS
     - 2 min
     - 1.5 GB
     - written

The tree stage is not repeatable to the bit: its database differs from run f11's on the same placed
database. The split step numbers its buffers in the order of an array keyed by object handles, which
changes from one session to the next (``clksplit_27`` in run f11 is ``clksplit_15`` here), and the
legaliser's result moves by about 1 um of wire length with it. The clock check gives the same
figures at the tree stage (clk_core spread 32.1 ps, skew 56.6 ps, leads 23.3 to 36.5 ps), but the
routed databases differ: run f11's routed clk_core spread was 57.0 ps, this run's 54.6 ps.

The clk_core tree at each stage
-------------------------------

The clock check (SS, func, nominal delays) on the tree database, on the routed database with its
extraction (``8_route.spef``, both run once more on copies outside ``make signoff``), and on the
final database with the ECO's extraction (``9_eco.spef``):

.. list-table:: Clock trees at SS, func, run f13 (ps)
   :header-rows: 1

   * - Figure
     - Tree stage
     - Routed, before the ECO
     - Final
   * - clk_core insertion
     - 243.9 to 300.5
     - 230.9 to 309.2
     - 229.9 to 292.1
   * - clk_core skew (limit 80)
     - 56.6
     - 78.3
     - 62.2
   * - clk_core register spread (limit 40)
     - 32.1
     - 54.6
     - 41.7
   * - Macro leads, all domains (30 to 40)
     - 23.3 to 36.5
     - 14.5 to 42.6
     - 31.4 to 43.1
   * - clk_hdmi spread, skew
     - 14.1, 45.9
     - 18.6, 44.4
     - 18.2, 46.2
   * - clk_sdi spread, skew
     - 16.0, 46.0
     - 20.5, 39.1
     - 20.0, 47.7
   * - clk_cfg, clk_pass spread
     - 8.4, 14.5
     - 15.1, 21.2
     - 14.6, 21.7

The ECO's leaf and macro steps predicted 38.2 ps of spread and leads of 32.1 to 37.3 ps on the
routed parasitics. The ECO's route, which lays out every net again, moved both:

* The earliest clk_core register moved from 257.0 ps (nominal, the leaf step's figure after its
  resizes) to 250.4 ps. At the end the earliest are among the 40 registers of
  ``clkbuf_leaf_37_clk_core_regs``, a BUFx16f whose registers lie 11.6 ps apart (derated) under it.
  The latest register came to 292.1 ps.
* The link 0 output FIFO's write clock, whose branch buffer the macro step had made a BUFx3 (34.2 ps
  predicted), came out at 43.1 ps: a small buffer on a long wire, whose delay follows the wire that
  the router lays.

Every other macro pin lies in 31.4 to 36.9 ps. The pins under clk_hdmi (31.4, 35.1 ps) and clk_sdi
(33.4 to 35.2 ps) are all within 30 to 40 ps, so the misses left are clk_core's alone.

Sign-off
--------

The release run's verdict (``build/signoff/release``):

.. code-block:: text

   FAIL  structure    5 of 7 items passed, 103 s
           fail loop: 1 combinational loops not listed under [[allow]] what = "loop": (eco_slew_21)
           fail drivers: 1 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[9]
   FAIL  equiv        6 of 7 items passed, 352 s
           fail loops: only in the final netlist: the loop through scan_out[9]
   PASS  slack        39 of 39 items passed, 363 s
   PASS  clocks       22 of 22 items passed, 1123 s
   PASS  drc          3 of 3 items passed, 2087 s
   FAIL  rtl          7 of 8 items passed, 2262 s
           fail loops: only in the final netlist: the loop through scan_out[9]
   FAIL  record       16 of 18 items passed, 0 s
           fail power_mw: 146.46, recorded as 143.56 (within 2.87)
           fail setup_slack_ns: 0.041622, recorded as 0.009497 (within 0.0178)
   SIGNOFF FAIL loess_h2s (not signed off): 25 passed; failed: equiv, rtl, structure, record; not applicable: frozen, antenna, rebuilt, levels, faults

``record`` compares the build's figures with ``runs/signoff.csv``, which holds run f10's: setup at
SS is 32.1 ps better and the power 2.9 mW higher than f10's, each beyond its tolerance. That is the
design having changed, not a fault of this build. A release of this branch needs a
``runs/signoff.csv`` written by a run of its own design in the commit that the release run judges.

The cause: the ECO's slew repair buffered the output port ``scan_out[9]`` (over its 288 ps) by moving
the port to a new net behind a new buffer (``eco_slew_21``). The old net kept the port's name and
now ran from the driver to the buffer's input. In the Verilog netlist a net with a port's name is
the port, so the buffer's input and output were one net: a loop through the buffer and two drivers
on the port. The code came in with commit 46955ae (run f11 stopped on that port); no run had reached
sign-off with it before this one.

The fix (branch commit 954b7b6): the port keeps its net, and the driver and any other loads move to
a new net into the buffer. Trial t13 ran the repair step with the fix on a copy of this run's routed
database (with this run's leaf and macro outputs) and then ``signoff run --only structure,equiv`` on
its database: ``PASS structure 7 of 7``, ``PASS equiv 6 of 6``. Our scan-shift check on the same
database: ``scan: PASS, 20 chains flushed in 651 cycles``, chain 9 among them. That database was not
routed, and no full run of commit 954b7b6 has been made.

Own checks of ``make signoff``: gds, eco, views, hold-buffers (7.77%, 6,257 buffers), vt (SLVT
5.13% of cells), utilization (55.85%), shift-hold (worst chain +6.4 ps), clocks (insertion and skew
within their limits in both modes at SS and FF), floorplan, constraints and xreset passed. Two
failed, and ``make signoff`` ended at 10:08 with an error, after 4 hours 2 minutes:

.. code-block:: text

   scan: chain 9, 587 flops, 64 of 64 bits wrong from cycle 587 (scan_out[9] follows no scan_in within 587 cycles)
   scan: FAIL, 1 of 20 chains did not flush
   FAIL scan-shift   build/scan/final/scan.log
   SIGNOFF FAIL loess_h2s (not signed off): 25 passed; failed: equiv, rtl, structure; not applicable: frozen, antenna, rebuilt, levels, faults, record
   FAIL signoff      build/signoff/loess_h2s/report.json

The scan-shift check found the same fault as sign-off: chain 9 ends at ``scan_out[9]``, whose
buffer's output and input the netlist joins. ``make signoff``'s own run of the sign-off command
(with ``--record``, so ``record`` wrote the figures instead of comparing them) failed on structure,
equiv and rtl alone.

Layout: 53,946 standard cells, 8,219.8 um2, DRC 0, router violations 0, IR drop 2.14%, 146.5 mW on
the workload, worst clock slew 53.8 ps.

.. list-table:: Sign-off slack, run f13, release run (ps)
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - +41.6
     - +126.4
     - +175.1
     - +20.5
     - +16.3
     - +4.4
   * - shift
     - +2,382.3
     - +2,517.7
     - +2,586.6
     - +23.8
     - +16.3
     - +4.4

Worst paths:

* Setup, func, SS, +41.6 ps: ``scan_in[13]`` to ``u_anc_formatter.used_words[2]`` (a scan input,
  timed against clk_core). The core reset path to the framer clock-gate enables, +9.5 ps in run f10,
  is no longer the worst.
* Hold, func and shift, FF, +4.4 ps: ``g_link[3].u_line_buffer.read_data[26]`` to
  ``g_link[3].u_link_framer.video_store[146]``, 0.6 ps under the 5 ps aimed for.

``f13_units.png`` and ``f13_clock_tree.png`` are the final layout by unit and the clk_core tree.

Not checked or not met
----------------------

* Sign-off: structure and equiv fail on the port buffer (fixed on the branch, not run in full).
  Release 1.1 (run f10) stays the signed-off build, and this branch is not merged.
* clk_core's register spread (41.7 ps) and one clk_core macro lead (43.1 ps), both moved over their
  limits by the ECO's route after the leaf and macro steps had set them within. The next step is to
  keep the clock nets' routes through the ECO's route, or to measure and correct once more after it.
* The tree stage's buffer names, and with them the routed database, differ between runs of one
  commit (above).
* The TT corner's clock figures were not taken for this run.
