t15 and t16: the ECO's route around the untouched nets' wires
=============================================================

Runs f13 and f14 (records :doc:`f13_release_run` and :doc:`f14_release_run`) showed that the ECO's
full route moves what the ECO measured: the leaf and macro steps aim the clock arrivals on the
routed parasitics, and the repair step buffers nets over 288 ps of slew on them, but the route then
lays out every net again. In run f13 two untouched upper clk_core branch nets came out 5.3 and 3.1
ps faster and the register spread 41.7 ps against the leaf step's 38.2; in run f14 an untouched
net's slew went from 287.8 to 358.5 ps and failed sign-off. Branch ``eco-clock-wires`` changes the
route step so that it keeps the wires of the nets that no ECO step touched.

Both trials ran on copies of routed databases outside ``make signoff``. Neither is a clean run.

t15: the clock nets' wires kept
-------------------------------

Commit 52c0ad7 on a copy of run f13's routed database, with f13's leaf and macro outputs: the
repair and shift steps gave the same 489 cells as run f13 and listed 961 touched nets; the route
step kept the wires of 1,115 untouched clock nets and removed those of 54,233 others. It was
stopped in the first optimization pass, at 20%, once run f14 had shown that signal nets move too,
and was not judged.

t16: every untouched net's wires kept
-------------------------------------

Commit 2fbeea9: the repair and shift steps list the nets of every new, resized or joined cell in
``9_eco_touched.txt``; the route step removes those nets' wires and keeps all others. A route that
stops with DRT-1231 adds the nets of the named pins and routes again, up to three times, and then
once in full.

``make final`` in a clone of 2fbeea9 beside a copy of the documents, into which run f14's build
folder had been copied up to its routed database. The stamps of every stage up to detailed route
matched, so make started at the ECO stage (15:34) and ended with the GDS at 16:23. A first start of
the same steps by hand on another copy was stopped in the route's first pass when this one began,
so that two routes would not share the memory.

.. list-table:: ECO of run f14's routed database (ps unless marked)
   :header-rows: 1

   * - Figure
     - Run f14, full route
     - t16, route around kept wires
   * - Leaf, macro, repair and shift steps
     - 9 + 21 resizes, 5 pads, 462 cells, 3 shift cells
     - the same; ``9_eco_leaves.txt`` and ``9_eco_macro.txt`` equal run f14's
   * - Wires removed and kept
     - all removed
     - 19 nets' wires removed (895 of the 914 touched nets had none left), 55,358 kept
   * - Detailed route
     - 46.4 min, 0 violations after 7 passes
     - 27.8 min, 1,569 violations after the first pass, 0 at the end; no DRT-1231
   * - Route step, time and peak memory
     - 57 min, 27.1 GB
     - 37 min, 30.0 GB
   * - Setup WNS at SS (both corners loaded)
     - +30.5
     - +33.2
   * - Hold WNS at SS, FF (both corners loaded)
     - +11.1, -5.8 (1 endpoint)
     - +13.6, -5.7 (1 endpoint)

The clock check on the final database with the ECO's extraction (``make check-clocks`` in the same
clone), at SS in func, against run f14 and against the leaf and macro steps' own lines on the
routed parasitics (the same in both):

.. list-table:: Clocks at SS, func (ps)
   :header-rows: 1

   * - Figure
     - Leaf and macro steps (routed parasitics)
     - Run f14, final
     - t16, final
   * - clk_core register spread (limit 40)
     - 35.7 nominal
     - 38.3
     - 37.0
   * - clk_core skew (limit 80)
     - not taken
     - 59.0
     - 58.9
   * - Macro leads, all domains (30 to 40)
     - 31.8 to 38.2
     - 30.9 to 37.6
     - 31.6 to 38.5
   * - clk_hdmi spread
     - 17.5
     - 18.4
     - 17.5
   * - clk_sdi spread
     - 21.2
     - 26.9
     - 20.7

The check passed in both modes at SS and FF. The clk_hdmi and clk_sdi spreads and the macro leads
now come out within 0.5 ps of what the steps aimed for on the routed parasitics; clk_core's spread
came out 1.3 ps over its aim, where the leaf step's resized cells and their nets were routed again.

Slew at SS on pins over 200 ps, the final parasitics against the routed ones (1,298 pins before the
ECO; probe sessions outside make):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run f14, full route
     - t16, route around kept wires
   * - Pins over 200 ps, and of them not over 200 before
     - 1,325, 183
     - 1,282, 9
   * - Ratio to the routed slew: median, 99th percentile, largest
     - 1.000, 1.058, 1.365
     - 1.000, 1.010, 1.327
   * - Pins over 320 ps
     - 4 (one net, 358.5 ps)
     - 0 (largest 301.9 ps)
   * - ``_51520_/A`` (the net that failed in run f14)
     - 358.5
     - 287.8, as before the ECO

The two pins that still grew by more than 25%, ``output624/A`` (213.0 to 282.7 ps) and
``output579/A`` (236.8 to 301.9 ps), are on output port buffers whose input nets the repair
changed, so they were routed again.

Sign-off on the trial's database, ``signoff run signoff/loess_h2s.toml --only
electrical,slack,clocks,routing,drc,structure,equiv,lvs,parasitics,placement -j 8 --out
build/signoff/t16`` in the same clone:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 41 s
   PASS  structure    7 of 7 items passed, 45 s
   PASS  equiv        6 of 6 items passed, 66 s
   PASS  parasitics   3 of 3 items passed, 220 s
   PASS  electrical   13 of 13 items passed, 220 s
   PASS  slack        39 of 39 items passed, 223 s
   PASS  lvs          7 of 7 items passed, 248 s
   PASS  routing      6 of 6 items passed, 628 s
   PASS  clocks       22 of 22 items passed, 761 s
   PASS  drc          3 of 3 items passed, 1198 s
   SIGNOFF PARTIAL loess_h2s (not signed off): 10 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, rtl, crossings, frozen, macros, grid, antenna, power, ir, corners, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

.. list-table:: Sign-off slack, t16 against run f14 (ps)
   :header-rows: 1

   * - Mode and check
     - SS
     - TT
     - FF
   * - func setup, f14 / t16
     - +28.2 / +35.8
     - +113.7 / +120.9
     - +163.1 / +170.3
   * - func hold, f14 / t16
     - +16.3 / +18.6
     - +15.4 / +17.7
     - +5.9 / +8.7
   * - shift hold, f14 / t16
     - +30.8 / +31.5
     - +18.6 / +18.0
     - +5.9 / +8.7

Layout: 53,931 standard cells, 8,218.6 um2 (as run f14), wire length 615,762 um, DRC 0, router
violations 0, worst clock slew 53.7 ps.

Not checked or not met
----------------------

* t16 is not a clean run: the stages up to detailed route are run f14's, made at commit 5d87cdc,
  and only the ECO and the GDS were made at 2fbeea9. The stages before the ECO are the same scripts
  at both commits, but the claim that a clean run of 2fbeea9 repeats them was not tested.
* The sign-off run above left out bench, power, ir, crossings, macros, rtl, gatesim, mutants,
  coverage, the views and every release bar; ``make signoff``'s own checks other than the clock
  check were not run on this database.
* The retry after DRT-1231 and the fall-back to a full route were not exercised by the real router:
  the route around the kept wires ended clean at its first try. They were run once with a stand-in
  for the router, on a copy of this trial's build at branch commit 5b44f0c (make's single route
  loop): it stopped every kept-wire route with DRT-1231 on ``_51520_/A`` and the full route with an
  error; routes 2 and 3 removed that pin's net ``_25094_`` as well, route 4 removed every wire, and
  the status file said ``not applied`` and quoted all four stops.
* Peak memory of the route step rose from 27.1 to 30.0 GB, so two routes still cannot run side by
  side on this machine.
