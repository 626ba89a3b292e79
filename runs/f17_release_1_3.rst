f17: make signoff of release 1.3 with the ECO route that holds the nets with a non-default rule
=================================================================================================

Run f17 is ``make signoff RUN_NAME=f17 "ECO_SIGNOFF_FLAGS=--record --release"`` in a fresh clone of
commit b29294b beside a copy of the documents, with an empty build folder, and nothing was done to
it from outside. It started at 20:25 and ended at 00:50 with exit status 2, after 4 hours 25
minutes; the ECO stage ran beside release 1.2's views and sign-off, as make now schedules it.

Release 1.2
-----------

``5_place`` (7a5dfdae), ``8_route`` (aab1be2b) and ``final.odb`` (4d08e2d1) are byte for byte run
f15's. Release 1.2's sign-off gave **SIGNOFF PASS**, 29 passed (frozen, antenna, rebuilt, levels and
faults do not apply), setup +35.8 ps, hold +8.7 ps, 146.49 mW, and the record check passed. Every
own check of release 1.2 passed: views, hold buffers, SLVT share, utilization, shift hold, clocks,
floorplan, constraints, four-state reset and scan shift.

The ECO
-------

The edited database is byte for byte run e10's (``9_eco_placed.odb`` b8f4b4bb), and so is the final
database (``final.odb`` 274285c7), so the route of the touched nets with the 14 nets with a
non-default rule held gave the same result as in run e10::

   applied: 2 cells of the patch plan, 1 pin reconnected, 7 nets touched (detailed route of the 7
   touched nets in attempt 1, the 56394 nets without a non-default rule left regular with their
   wires, 0 nets released ..., 14 other nets held as special nets, their wires unchanged)

The touched nets' worst slacks: func SS setup +1,175.5, SS hold +65.8, FF setup +1,445.6, FF hold
+32.9 ps; shift FF hold +29.6 ps; no slew or capacitance miss. Run e10's ``--only
routing,drc,frozen,goals`` on this same database passed routing, drc and frozen with nets_rerouted
10, cells_added 2 and cells_moved 0 (record ``runs/e8_eco_held_route.rst``).

Every own check of the ECO level passed: SLVT share, utilization 55.85%, shift hold at FF +8.7 ps
on every chain, every clock limit, the constraint and supply check, the four-state reset run of the
patched RTL, the scan shift of all 20 chains, the views with the LEF equal to release 1.2's, and the
hold buffers (6,249, 7.76%). The views' manifest names release 1.3, run f17 and commit b29294b. The
largest change of any arc of the timing models against release 1.2 is +0.41 ps
(``pass_out[282]``, func SS; ``cfg_bresp[1]`` +0.23 ps). The picture of the ECO's cells is
``e10_eco_cells.png``, drawn from run e10's GDS, whose database is byte for byte this run's.

What failed
-----------

The ECO level's sign-off command did not run. Given ``--record`` and ``--release`` together it
stopped at once with::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

so make's eco-signoff part failed, and make signoff exited 2. The record must be written by a run
of its own, and the release run must follow it on the same build, as in run f16.

The ECO level's sign-off on f17's build
---------------------------------------

``signoff run signoff/loess_h2s_ro_write_error.toml -j 12 --record`` then ran on f17's build,
unchanged, from 02:12 to 02:45, and gave **SIGNOFF PASS**: 29 passed, with antenna, rebuilt,
levels, faults and record not applicable (record was written). Goals passed 5 of 5, with
nets_rerouted within its goal of 14 (10 in run e10 on the same database), cells_added 2 and
cells_moved 0. Frozen passed 5 of 5, routing 6 of 6, drc 3 of 3, and slack 39 of 39: setup
+35.8 ps, hold +8.7 ps, 146.49 mW, 8,218.8 um2 of cells. The ECO level's rows of
``runs/signoff.csv`` come from this run. They differ from run f16's by setup +35.8 against
+35.7 ps, hold 8.73 against 8.729 ps and 2 um more wire.

The release run ``signoff run signoff/loess_h2s_ro_write_error.toml -j 12 --release`` then ran on
the same build from 03:50 to 04:19 and gave **SIGNOFF PASS**: 30 passed, record among them against
the rows just written, with antenna, rebuilt, levels and faults not applicable. Release 1.3 is
signed off on run f17's build. ``make signoff`` itself exited 2 at this commit, for the reason
above, so a make signoff that passes the ECO level's part at one commit is still to be seen.
