f5: make signoff from a clean clone, with the new clk_core tree
==============================================================

Run f5 is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit 57f5014, laid out as CI lays out a checkout, so that the lock check runs. It started from
an empty build folder, and nothing was pulled into the clone during the run. Runs f3 (commit 545c5f6)
and f4 (commit 34c5ac0) had started the same way and were stopped, f3 after its tree stage missed
the skew limit and f4 after its global route broke the framer gate enables (records
``c3_clock_tree_redesign`` and below). f4 and f5 share their synthesis, placement and trees.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
     - Result
   * - Synthesis to placement
     - 12 min
     - 2.1 GB
     - clk_core setup +20.2 ps with ideal clocks, other clocks +138.8 ps or better
   * - Clock trees and hold repair
     - 12 min
     - 1.9 GB
     - 298 framer gate copies, 259 balancing buffers; setup +11.1 ps at SS; hold at FF -41.0 ps on
       788 endpoints before repair, +9.9 ps after; shift -36.5 ps on 101 endpoints, +14.9 ps after;
       hold buffers 6.00%
   * - Global route and repair
     - 11 min
     - 2.2 GB
     - 0 overflow (19.43% usage); setup +1.3 ps, hold +12.7 ps SS, +9.6 ps FF
   * - Detailed route (14 threads)
     - 56 min
     - 27.5 GB
     - 15,236 violations after iteration 0, 0 at the end; setup +21.7 ps, hold -16.1 ps SS (1
       endpoint), -25.7 ps FF (24 endpoints)
   * - ECO (14 threads)
     - 37 min
     - 28.7 GB
     - 6 slew buffers and 491 hold buffers for 508 endpoints under 12 ps; detailed route 1,139
       violations after iteration 0, then stopped with DRT-1231; routed database kept
   * - Fill and GDS
     - 3 min
     - 1.5 GB
     - GDS written
   * - Views
     - stopped
     -
     - make started the ECO stage a second time (below), stopped by hand after 3 minutes
   * - Sign-off command and own checks
     - about 40 min
     -
     - SIGNOFF FAIL, see below

The global route no longer breaks setup for hold (commit 57f5014). Run f4's global route, on the same
placement and trees, ended at -30.3 ps on 20 framer gate enables, and f5's at +1.3 ps. Both found
the same 642 hold endpoints with both corners loaded, led by a clk_core to clk_cfg path at -80.3 ps
that a session at FF alone does not see.

ECO
---

The ECO's detailed route stopped as in runs f1 and e1:

.. code-block:: text

   not applied: detailed route stopped with DRT-1231, no access point on pass_out\[63\]$_DFF_P_/D

``pass_out[63]`` is the last pass-through stage of bit 63, an SDFHx1 at (132.5, 2.2) um in the
second row of the south band, among the fifteen input buffers of the ``pass_in`` pins. Its D net
(``u_pass_through.stage_2[63]``, from one inverter) was not among the 978 nets that the ECO routed
again, and the ECO's placement left every cell within 0.25 um of it where it was (same cells, same
places before and after, read from a copy of the ECO stopped before its detailed route). Why the
router lost the pin's access points is not established.

The stage then kept the routed database, but its copies of ``8_route.odb`` and ``8_route.spef`` kept
that database's time, older than the stage's stamp. ``make views`` therefore took the ECO stage for
outdated and started it again. That second ECO was stopped by hand after 3 minutes, since it would
have ended the same way, so the views part failed. The copies now take the time of the run (commit
6effeb2). The hand-off folder was built afterwards from this run's final database (below).

Without the ECO the layout keeps the hold misses of its detailed route, a few picoseconds each,
and the slew of a few long nets.

Sign-off
--------

The sign-off command's lines (``build/signoff/signoff.log``):

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 286 s
           fail slew/func/SS: 114 pins over; worst g_link[1].u_link_framer.video_store[232]$_DFFE_PP_/SI 0.3719 ns (at most 0.32), _65844_/B 0.3708 ns (at most 0.32)
   FAIL  slack        36 of 39 items passed, 304 s
           fail hold/func/FF: -0.004792 ns (at least 0), g_link[0].u_link_framer.v_total[9]$_SDFF_PP0_/QN to g_link[0].u_link_framer.last_line[8]$_DFF_P_/D; 19 of 24227 endpoints miss, by 0.04305 ns in all
           fail hold/shift/TT: -0.001859 ns (at least 0), hdmi_pkt_data[25] to input_write_entry[108]$_DFF_P_/D; 2 of 24288 endpoints miss, by 0.002229 ns in all
           fail hold/shift/FF: -0.00799 ns (at least 0), hdmi_pkt_data[25] to input_write_entry[108]$_DFF_P_/D; 37 of 24288 endpoints miss, by 0.1021 ns in all
   SIGNOFF FAIL loess_h2s (not signed off): 26 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl,
structure, crossings, placement, macros, grid, routing, power, ir, drc, lvs, corners, parasitics,
clocks, constrained, exceptions and sdc. Worst slack by mode and corner:

.. list-table:: Sign-off slack, run f5 (ps)
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - +21.7
     - +102.2
     - +146.5
     - +17.5
     - +4.3
     - -4.8
   * - shift
     - +2,408.2
     - +2,540.1
     - +2,588.4
     - +10.6
     - -1.9
     - -8.0

Worst setup at SS: ``g_link[1].u_link_framer.black`` to ``video_store[105]`` D, +21.7 ps (run f2:
+4.2 ps on a scan input). Worst hold: ``hdmi_pkt_data[25]`` to ``input_write_entry[108]`` D in
shift at FF, -8.0 ps, and in func at FF ``g_link[0].u_link_framer.v_total[9]`` to ``last_line[8]``
D, -4.8 ps. The layout: 52,987 standard cells besides taps and fill, 8,099.0 um2, utilization
55.61%, 611,043 um of wire, router and DRC 0 violations, IR drop 2.14% (15.0 mV), power 144.4 mW.
``--record`` wrote ``runs/signoff.csv`` from this run.

Own checks
----------

.. code-block:: text

   PASS gds          build/signoff/gds.log
   FAIL eco          build/pd/9_eco_status.txt
   FAIL views        build/signoff/views.log
   PASS vt           build/pd/vt_share.txt
   PASS utilization  build/pd/utilization.txt
   FAIL shift-hold   build/pd/shift_hold.txt
   PASS clocks       build/pd/check_clocks_*.txt
   PASS floorplan    build/pd/logs/check_floorplan.log
   PASS constraints  build/signoff/constraints.log
   PASS xreset       build/xreset/xreset.log
   PASS scan-shift   build/scan/final/scan.log
   PASS hold-buffers build/pd/hold_buffers.txt
   FAIL signoff      build/signoff/loess_h2s/report.json

SLVT is 4.89% of the cells. Hold buffers are 7.25% of the standard-cell area (5,753 buffers,
587.1 um2). Shift-mode hold by chain fails on chain 7 (-3.4 ps at FF, ``g_link[3]`` framer
``stage1_word[38]`` SI) and passes on the other 19.

The clk_core tree on the extracted layout, ``make check-clocks`` in the run (func mode, shift is the
same for clk_core):

.. list-table:: clk_core, extracted parasitics (ps)
   :header-rows: 1

   * - Figure
     - Run f2, SS
     - Run f5, SS
     - Run f5, TT
     - Run f5, FF
     - Limit
   * - Latest sink
     - 372.1
     - 298.7
     - 244.5
     - 217.5
     - 350
   * - Mean
     - 340.6
     - 268.4
     - 213.9
     - 186.6
     -
   * - Skew
     - 107.1
     - 70.9
     - 65.9
     - 63.5
     - 80
   * - Register spread
     - 61.7
     - 53.5
     - 46.8
     - 46.8
     - 40 (specification)
   * - Macro lead
     - -0.8 to 75.7
     - 6.5 to 40.6
     - not listed
     - not listed
     - 30 to 40 (specification)

The TT column is ``flow/check_clocks.tcl`` run once by hand at the typical corner on the final
database and its SPEF. The register spread grew from 35.2 ps at the tree stage to 53.5 ps on the
extracted layout, and seven macro pins lead by less than 25 ps. ``make clock-path`` on the final
database at SS puts 19.5 ps in the port buffer, 19.4 ps in the trunk, 114 to 160 ps in tree buffers
and gate copies, 22 to 24 ps in balancing buffers (90 to 109 ps in run f2) and 64 to 78 ps in
wires on the register paths.

Misses by class
---------------

.. list-table::
   :header-rows: 1

   * - Class
     - Count and figure before
     - Cause
     - Fix
     - After
   * - Hold at FF after the tree
     - 788 endpoints, -41.0 ps
     - new clock arrival at each register
     - hold repair at FF in its own session (tree stage)
     - +9.9 ps
   * - Shift-mode hold between trees
     - 101 endpoints, -36.5 ps
     - one test clock on five trees of different latency
     - hold repair with the shift constraints at FF (tree stage)
     - +14.9 ps
   * - Hold into clk_cfg seen with both corners loaded
     - 642 endpoints, -80.3 ps at global route (runs f4 and f5)
     - OpenSTA's clk_cfg latency with two corners in one session, absent at FF alone
     - global-route hold repair keeps 10 ps of setup slack (commit 57f5014)
     - f4: 20 framer gate enables at -30.3 ps; f5: setup +1.3 ps
   * - Framer gate enables, setup
     - 20 endpoints, -30.3 ps (run f4, global route)
     - a 113 ps delay cell on the core reset's stem from the repair above
     - same commit
     - none under 0 in f5
   * - Scan inputs, hold in the flow's constraints
     - ``scan_in[9]`` -16.1 ps SS, -25.7 ps FF after detailed route
     - the flow reads scan inputs 50 ps earlier than sign-off
     - ECO hold repair, not applied in this run
     - open
   * - Hold at FF after detailed route
     - 24 endpoints, -25.7 ps (flow); 19 endpoints, -4.8 ps (sign-off, func)
     - routed wires shorter than estimated on short paths
     - ECO hold repair, not applied in this run
     - open
   * - Slew at sign-off
     - 114 pins over 320 ps, worst 371.9 ps
     - not read; the worst pins are ``g_link[1].u_link_framer.video_store[232]`` SI and
       ``_65844_/B``, and the flow's own session found 7 slew misses
     - ECO slew repair, not applied in this run
     - open

Hand-off from run f5
--------------------

Since the views part failed, ``make handoff-views PD=... RUN_NAME=f5`` at commit 4fd5488 built the
hand-off folder from run f5's final database, GDS and parasitics afterwards (27 minutes, most of it
the hold-buffer report). None of the stage scripts that built run f5 changed between 57f5014 and
4fd5488 except the ECO's fallback. The abstract read back with the kit's technology LEF without a
warning (1,017 signal pins on M4 and M5, VDD and VSS on 13 M9 straps each, obstructions over M1 to
M8), both stand-alone SDCs read back with the same slack per clock pair, and all five model checks
passed: every interface within 0.01 ps of the block, except the AXI inputs, which the model reads
without the block's common-path credit (12.8 ps at FF to 25.6 ps at SS pessimistic). The hold
table of the folder repeats sign-off's misses: func at FF, ``sdi_outputs`` at -1.2 ps against the
hand-off SDC, and shift at FF, ``hdmi_inputs`` at -10.3 ps.

Open and unchecked
------------------

- The ECO did not apply, so the sign-off hold and slew misses above remain, and the layout is not
  signed off.
- DRT-1231: the pin is named above, its cause is not established, and the ECO stage has no fix for
  it yet.
- ``signoff run --release`` was not run on this build, since the sign-off failed.
