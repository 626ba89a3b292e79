f10: make signoff at release 1.1, and the release run
=====================================================

Run f10 is ``make signoff SIGNOFF_FLAGS=--record RUN_NAME=f10`` in a fresh clone of commit bd57463,
laid out as CI lays out a checkout, so that the lock check runs. It
started from an empty build folder at 18:40 and nothing was pulled into the clone during the run.
Once the GDS was written, ``signoff run signoff/loess_h2s.toml --release -j 8 --out
build/signoff/release`` was started on the same build, beside the rest of ``make signoff``. Both read
the same final database, GDS and parasitics.

Commit bd57463 is release 1.1. Both runs ended with SIGNOFF PASS.

What changed since release 1.0
------------------------------

Run f8 (release 1.0) missed hold in shift mode at FF by 0.4 ps on one endpoint, the clk_hdmi to
clk_core synchronizer input ``u_input_fifo.u_write_pointer_sync.first_stage[3]`` D. In shift mode one
test clock drives all five trees, so such a crossing gets a hold check that func does not make, and
the ECO repaired hold under the func constraints only. The ECO now has a third step between repair
and route (``flow/eco_shift.tcl``, e5e9109): a session with the FF views alone and the shift
constraints as sign-off reads them, on the repair step's database with the routed SPEF, which repairs
hold where the worst endpoint is under 5 ps, with a 10 ps margin. On run f8's final database the step
read the same -0.4 ps as sign-off.

Run f9 (e5e9109) was stopped in detailed route because that commit still listed the shift-mode hold
row in ``signoff/pending``, and a pending row with nothing under it fails sign-off once the miss is
repaired. Commit bd57463 takes the row out. Up to the routed database run f10 repeats run f8 exactly:
the placed database has the same checksum, and the tree, global-route and detailed-route timing
reports are identical.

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
     - clk_core setup +38.8 ps with ideal clocks, as run f8
   * - Clock trees and hold repair
     - 14 min
     - 1.8 GB
     - setup +4.7 ps at SS; hold at FF +9.4 ps, shift +14.8 ps; hold buffers 6.76%
   * - Global route and repair
     - 10 min
     - 2.3 GB
     - 0 overflow (19.50% usage), setup +5.9 ps
   * - Detailed route (14 threads)
     - 53 min
     - 27.6 GB
     - 0 violations; setup +16.2 ps, hold -16.7 ps at FF on 12 endpoints (both corners loaded)
   * - ECO, repair step
     - 3 min
     - 2.4 GB
     - 11 slew buffers, 406 delay cells for 387 endpoints (RSZ-0064 on a few), 417 new or resized
       cells
   * - ECO, shift step
     - 1 min
     - 1.7 GB
     - shift hold at FF -0.7 ps on 1 endpoint before, +10.0 ps after, 5 cells
   * - ECO, route step (14 threads)
     - 52 min
     - 27.3 GB
     - full detailed route from the guides, 0 violations; status ``applied: 417 new or resized
       cells; shift-mode hold at FF 5 cells (full detailed route)``
   * - Fill, GDS and views
     - 2 min, then 29 min in view sessions, two at a time
     - 2.4 GB
     - hand-off folder complete, every model check passes
   * - Release run of the sign-off command
     - 37 min
     -
     - SIGNOFF PASS

The shift step's report (``build/pd/9_eco_shift_timing.txt``):

.. code-block:: text

   before: fast shift hold WNS     -0.7 ps TNS       -0.7 ps failing      1
   after:  fast shift hold WNS     10.0 ps TNS        0.0 ps failing      0 (placement, parasitics of changed nets from pin loads)
   cells:  5 new or resized

Sign-off
--------

The release run's verdict (``build/signoff/release``):

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 339 s
   PASS  slack        39 of 39 items passed, 354 s
   PASS  clocks       22 of 22 items passed, 1084 s
   PASS  drc          3 of 3 items passed, 2079 s
   SIGNOFF PASS loess_h2s: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make signoff``'s own run of the sign-off command, without ``--release``, judged the same build and
ended, in ``build/signoff/signoff.log``:

.. code-block:: text

   SIGNOFF PASS loess_h2s: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

There ``record`` wrote 16 figures to ``runs/signoff.csv`` instead of comparing them. ``make signoff``
ended at 22:14, after 3 hours 34 minutes.

Every own check of ``make signoff`` passed: gds, eco, views, hold-buffers, vt, utilization,
shift-hold, clocks, floorplan, constraints, xreset and scan-shift.

.. list-table:: Sign-off slack, run f10 (ps)
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - +9.5
     - +147.7
     - +191.9
     - +19.7
     - +17.2
     - +9.3
   * - shift
     - +2,392.6
     - +2,525.0
     - +2,592.4
     - +29.4
     - +19.3
     - +8.6

Worst paths:

* Setup, func, SS, +9.5 ps: ``u_clock_reset.u_core_reset.stages[1]`` to ``clkgate_94`` ENA, the core
  reset into a framer clock-gate copy, arriving at 1,006.8 ps. Run f8 had +15.6 ps on the same path;
  the ECO's full route laid it out again. This is 0.5 ps short of the 10 ps aimed for.
* Hold, func, FF, +9.3 ps: ``g_link[0].u_link_framer.video_store[86]`` QN to the scan input of
  ``g_link[0].u_line_buffer.read_data[91]``.
* Hold, shift, FF, +8.6 ps: ``g_link[0].u_output_fifo.read_pointer_gray[3]`` to its synchronizer's
  first stage, a clk_sdi to clk_core crossing under the one test clock. The input FIFO endpoint that
  failed in run f8 (``first_stage[3]`` D) holds by 37.4 ps.

Clocks and layout
-----------------

From ``make check-clocks`` on the final database with its extraction:

.. list-table:: Clock trees at SS, run f10 (ps)
   :header-rows: 1

   * - Domain
     - Insertion
     - Skew
     - Register spread
   * - clk_core
     - 221.4 to 297.5
     - 76.1
     - 61.4
   * - clk_cfg (from the clk_core port)
     - 293.8 to 308.6
     - 14.8
     - 14.8
   * - clk_hdmi
     - 188.9 to 236.1
     - 47.2
     - 43.5
   * - clk_sdi
     - 208.6 to 246.7
     - 38.1
     - 19.7
   * - clk_pass
     - 189.9 to 206.1
     - 16.2
     - 16.2

Macro clock pins lead their register mean by -29.5 to 39.7 ps at SS, 12 of 28 under 30 ps, as in run
f8. The cfg_clk port is 25.7 ps ahead of the clk_cfg register mean at SS and FF (25.2 ps at TT).
Layout: 53,762 standard cells, 8,140.4 um2, utilization 55.69%, hold buffers 7.99%, SLVT 4.60% of
cells, DRC 0, IR drop 2.14%, 143.6 mW on the workload.

``f10_units.png`` and ``f10_clock_tree.png`` are the final layout by unit and the clk_core tree.

Not checked or not met
----------------------

The clk_core and clk_hdmi register spreads and twelve macro leads stay outside the specification and
are listed in ``signoff/pending``. Setup at SS is 0.5 ps short of the aim. The TT clock figures come
from the clock check run once more at the typical corner on a copy of the final database, outside
``make signoff``.
