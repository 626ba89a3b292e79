Runs
====

Every run that decided something has a record here. Figures are at the slow corner (SS, 0.63 V,
100 C) with 5% OCV and the setup uncertainty of each clock. Placement runs use ideal clocks and the
flow SDC (constraints/flow.sdc), so hold and clock skew are not judged there.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - clk_core WNS (ps)
     - Worst other clock WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - :doc:`p1_scan_en_chain`
     - 2836da8
     - placement
     - -1,067.5
     - -1,141.9 (clk_sdi)
     - -2,037,282 (all clocks)
     - not run
     - not run
     - not run
     - not recorded
   * - :doc:`p3_placement`
     - 1f2c0cd
     - placement
     - +29.4
     - +141.3 (clk_pass)
     - 0
     - not run
     - not run
     - not run
     - 7,273

   * - :doc:`p4_placement`
     - 219d7a6
     - placement
     - +39.1
     - +160.2 (clk_pass)
     - 0
     - not run
     - not run
     - not run
     - 7,246
   * - :doc:`c1_clock_tree`
     - 4430af4
     - clock tree
     - -22.2 (worst of all clocks)
     - not recorded
     - -22.2
     - +9.6 (FF), +14.3 (SS)
     - not run
     - not run
     - 8,129
   * - :doc:`g1_global_route`
     - 4430af4
     - global route
     - -133.7 (worst of all clocks)
     - not recorded
     - -157.4
     - -8.0 (FF)
     - 0
     - not run
     - not recorded

   * - :doc:`c2_clock_tree`
     - 4db982e
     - clock tree, global route
     - -19.5 after the tree, -135.3 at global route (worst of all clocks)
     - not recorded
     - -19.5, -367.9
     - +9.7 (FF), +10.9 (SS); +8.0 (FF) at global route
     - 0
     - not run
     - 7,950
   * - :doc:`s1_signoff`
     - 8623f7c
     - sign-off of the c2 layout after detailed route and ECO
     - -102.7 (func), -551.5 (shift)
     - not recorded
     - not recorded
     - -3.3 (FF, func), -256.8 (SS, shift)
     - 0
     - 0 routing, 46 DRC (M6.W.2)
     - 8,049
   * - :doc:`f1_full_run`
     - 449ab3f
     - full run from a clean checkout to GDS and sign-off
     - +13.7 (worst of all clocks, both modes)
     - not recorded
     - 0 (setup)
     - -15.7 (FF, func), -41.6 (SS, shift)
     - 0
     - 0 routing, DRC passes
     - 8,026

   * - :doc:`e1_eco_trial`
     - 8e7669b
     - ECO stage on run f1's routed database; stopped with DRT-1231, then by the kernel
     - not recorded
     - not recorded
     - not recorded
     - -57.1 (FF) before repair
     - not run
     - 13,254 then 825 router violations
     - not recorded
   * - :doc:`f2_full_run`
     - 8e7669b, 428ef76, 7707013
     - ``make signoff`` from a clean checkout to its summary: GDS, views, sign-off, own checks
     - +4.2 (worst of all clocks, both modes, at sign-off)
     - not recorded
     - 0 (setup)
     - +0.3 (FF, shift), +9.2 (FF, func), +14.0 (SS, func)
     - 0
     - 0 routing, 0 DRC
     - 8,068
   * - :doc:`s2_signoff`
     - 5e67a05 (layout of f2)
     - sign-off of run f2's build in the project's folder, SIGNOFF PASS
     - +4.2 (worst of all clocks, both modes)
     - not recorded
     - 0 (setup)
     - +0.3 (FF, shift)
     - 0
     - 0 routing, 0 DRC
     - 8,068
   * - :doc:`c3_clock_tree_redesign` (c3 to c10)
     - 7707013 (f2's placement), 545c5f6 and 34c5ac0
     - tree stage on run f2's placed database (c3 to c9) and on run f3's (c10)
     - +15.8 after the stage (c9), clk_core skew 69.2 (c9) and 63.0 (c10) at SS
     - not recorded
     - 0 (setup, c9)
     - +10.1 (SS), +7.3 (FF, func), +14.9 (FF, shift) (c9)
     - not run
     - not run
     - 7,993 (c9)
   * - f3 (:doc:`c3_clock_tree_redesign`)
     - 545c5f6
     - ``make signoff`` from a clean clone, stopped in detailed route for the c10 tree change
     - +20.2 (placement), +5.6 (tree), -27.4 on 3 endpoints (global route)
     - +138.8 (clk_pass, placement)
     - -64.3 (global route)
     - +25.1 (SS), +9.6 (FF) at global route
     - 0 (19.44%)
     - not run
     - 8,005 (tree)
   * - f4 (:doc:`c3_clock_tree_redesign`)
     - 34c5ac0
     - ``make signoff`` from a clean clone, stopped in detailed route after global route broke the
       framer gate enables
     - +20.2 (placement), +11.1 (tree), -30.3 on 20 endpoints (global route)
     - +138.8 (clk_pass, placement)
     - -284.6 (global route)
     - +12.7 (SS), +9.6 (FF) at global route
     - 0 (19.43%)
     - not run
     - 7,990 (tree)
   * - :doc:`f5_full_run`
     - 57f5014
     - ``make signoff`` from a clean clone to its summary; ECO stopped with DRT-1231, SIGNOFF FAIL
       (slack, electrical)
     - +21.7 (worst of all clocks, both modes, at sign-off)
     - +102.2 (func TT)
     - 0 (setup)
     - -4.8 (FF, func), -8.0 (FF, shift), -1.9 (TT, shift)
     - 0 (19.43%)
     - 0 routing, 0 DRC
     - 8,099
   * - :doc:`e6_eco_rework`
     - fc4729b, layout of f5
     - ECO repair step on run f5's routed database, incremental route stopped with DRT-1231
     - +21.7 before the repair (routed f5)
     - not applicable
     - 0 (setup)
     - -25.7 (FF) before the repair; 490 delay cells placed, not routed
     - not applicable
     - not run
     - not recorded
   * - f6 (:doc:`e6_eco_rework`)
     - fc4729b
     - ``make signoff`` from a clean clone, stopped in placement: balancing padded the cfg_clk port
     - not reached
     - not reached
     - not reached
     - not run
     - not run
     - not run
     - not recorded
   * - f7 (:doc:`e6_eco_rework`)
     - 76b8523
     - ``make signoff`` from a clean clone, stopped in the tree stage for the ECO route change
     - +38.8 (placement)
     - +164.4 (clk_pass, placement)
     - 0
     - not run
     - not run
     - not run
     - not recorded
   * - :doc:`f8_release_run`
     - 927e7cf (release 1.0)
     - ``make signoff`` from a clean clone to its summary, ECO applied with a full detailed route;
       SIGNOFF FAIL (slack: hold, shift, FF); release run on the same build, SIGNOFF FAIL
     - +15.6 (worst of all clocks, both modes, at sign-off)
     - +146.8 (func TT)
     - 0 (setup)
     - -0.4 (FF, shift, 1 endpoint); func +9.7 at FF
     - 0 (19.50%)
     - 0 routing, 0 DRC
     - 8,140
   * - :doc:`f10_release_run`
     - bd57463 (release 1.1)
     - ``make signoff`` from a clean clone to its summary, ECO applied with its shift step and a
       full detailed route; SIGNOFF PASS; release run on the same build, SIGNOFF PASS
     - +9.5 (worst of all clocks, both modes, at sign-off)
     - +147.7 (func TT)
     - 0 (setup)
     - +9.3 (FF, func), +8.6 (FF, shift)
     - 0 (19.50%)
     - 0 routing, 0 DRC
     - 8,140
   * - :doc:`c11_macro_feeders` (c11 to c17)
     - 28a7d41 and e6a6e2a (branch ``tree-feeders``), placement of f8
     - tree stage (c11 to c17) and global route (c14 to c17) on run f8's placed database
     - +0.5 after the tree stage and +7.1 after global route (c14); +3.6 and +11.9 (c16)
     - not recorded
     - 0 (global route)
     - -11.1 (c14, FF, both corners loaded, 2 endpoints, global route)
     - 0
     - not run
     - 8,038 (c14, tree)
   * - :doc:`c18_macro_retarget`
     - f515c05 (branch ``tree-feeders``), placement of f8
     - tree stage and global route on run f8's placed database; macro branches set again after the
       late leaf padding; the ECO's macro lead step tried on run f10's routed database, not routed
     - +3.8 after the tree stage, +23.8 after global route
     - not recorded
     - 0 (global route)
     - -3.9 (FF, both corners loaded, 1 endpoint, global route)
     - 0
     - not run
     - 8,137 (tree)
   * - :doc:`f11_tree_run`
     - 48b8795, then 46955ae from the ECO stage (branch ``tree-feeders``)
     - ``make signoff`` from a clean clone; stopped in the ECO's repair step (a port in the slew
       report); started again at 46955ae in the same clone and stopped in the ECO's detailed route
       (6 shorts kept through 32 passes: resized FIRM tree cells left over their neighbours); no GDS
     - +52.7 (routed, before the ECO), +54.0 after the ECO's leaf and macro steps
     - +184.1 (FF, routed)
     - 0 (setup)
     - -16.1 (FF, both corners loaded, 41 endpoints, routed, before the ECO)
     - 0 (19.57%)
     - 0 routing violations after the first detailed route; ECO route stopped at 6
     - not recorded
   * - :doc:`t12_eco_trial`
     - b24f1db (branch ``tree-feeders``), routed database of f11
     - the ECO's leaf, macro, repair and shift steps on a copy of run f11's routed database, not
       routed: clk_core spread 36.5 ps nominal, all 28 macro leads 31.0 to 37.4 ps, six pads taken
       out
     - +54.0 (routed parasitics, after the leaf and macro steps)
     - +190.3 (FF)
     - 0 (setup)
     - -10.3 (FF, both corners loaded, 27 endpoints, before the repair)
     - not run
     - not run
     - not recorded
   * - :doc:`f13_release_run`
     - b24f1db (branch ``tree-feeders``)
     - ``make signoff`` from a clean clone to GDS and views, ECO applied with a full detailed route;
       release run on the same build SIGNOFF FAIL (structure, equiv and rtl on an ECO port buffer;
       record against run f10's figures), and the own scan-shift check failed on chain 9 for the same
       buffer; clk_core spread 41.7 ps, skew 62.2 ps, macro leads 31.4 to 43.1 ps
     - +41.6 (worst of all clocks, both modes, at sign-off)
     - +126.4 (func TT)
     - 0 (setup)
     - +4.4 (FF, func and shift)
     - 0 (19.54%)
     - 0 routing, 0 DRC
     - 8,220
   * - t13 (:doc:`f13_release_run`)
     - 954b7b6 (branch ``tree-feeders``), routed database of f13
     - the ECO's repair step with the port buffer fix on a copy of run f13's routed database, then
       ``signoff run --only structure,equiv`` on its database: both pass; our scan-shift check on it:
       all 20 chains flush; not routed
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not run
     - not run
     - not recorded
   * - f12
     - f8dc1d1 (branch ``tree-feeders``)
     - ``make signoff`` from a clean clone, stopped in global route once trial t12 had shown the
       ECO's new steps; placed database identical to runs f8, f10 and f11 (7a5dfdae)
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not run
     - not run
     - not recorded
   * - :doc:`e8_eco_held_route`
     - 24e219d to a63522a (ECO route steps by hand on the build in ``build/``)
     - release 1.3 ECO routed with every other net held as a special net: nets_rerouted 8 against
       14, but ECO level SIGNOFF FAIL, 27 passed, on 7 corner-spacing misses (routing, drc) and on
       the pending row of the met goal; make keeps the old route. Second form (e9, commit cf6a90b,
       457 nets near the touched nets' guides released): routing failed on 21 misses, stopped before
       drc and goals
     - +35.8 (at sign-off)
     - not recorded
     - 0 (setup)
     - +8.7 (at sign-off)
     - not run
     - 7 corner-spacing misses (routing), 3 M3.S.6 markers (drc)
     - 8,219
   * - :doc:`f17_release_1_3`
     - b29294b
     - ``make signoff`` from a clean clone: release 1.2 byte for byte run f15's, SIGNOFF PASS, 29
       passed; ECO applied with the database of run e10; every own check of both levels passed;
       the ECO level's sign-off command refused ``--record`` with ``--release`` and did not run in
       make; run by hand on the same build, ``--record`` gave SIGNOFF PASS (29 passed) and
       ``--release`` SIGNOFF PASS (30 passed)
     - +35.8 (release 1.2 at sign-off)
     - not recorded
     - 0 (setup)
     - +8.7 (FF, release 1.2)
     - not recorded
     - 0 routing, 0 DRC (release 1.2; ECO database: run e10)
     - 8,219
   * - :doc:`e8_eco_held_route` (e10)
     - 4eea734 (ECO route step by hand on e8's edited database)
     - release 1.3 ECO routed with only the 14 nets with a non-default rule held: router 0
       violations at its fourth iteration; ``--only routing,drc,frozen,goals`` passed routing, drc
       and frozen with nets_rerouted 10 against 14; made make's default
     - not run
     - not run
     - not run
     - not run
     - not run
     - 0 routing, 0 DRC
     - 8,219
   * - :doc:`f16_release_1_3`
     - acd7834, moved to 1768d04 and 65e1dc0 before the ECO's parts (release 1.3)
     - ``make signoff`` from a clean clone: release 1.2 rebuilt byte for byte as in run f15, SIGNOFF
       PASS, 29 passed; release 1.3 ECO of two cells applied, route of the touched nets with 0
       violations, ECO level SIGNOFF OPEN, 28 passed, goal nets_rerouted 25 against 14; every own
       check of both levels passed
     - +35.7 (worst of all clocks, both modes, at sign-off)
     - +120.9 (func TT)
     - 0 (setup)
     - +8.7 (FF, func and shift)
     - 0 (19.55%)
     - 0 routing, 0 DRC
     - 8,219
   * - :doc:`e7_eco_ro_write_error`
     - acd7834 (ECO steps by hand on a copy of run f15's build)
     - release 1.3 ECO applied, ECO level sign-off FAIL on goals (nets_rerouted 25) and record (no
       row yet); the four-state reset run failed on the set-membership RTL patch, fixed in 1768d04
     - +35.7 (at sign-off)
     - +120.9 (func TT)
     - 0 (setup)
     - +8.7 (FF)
     - not run
     - 0 routing, 0 DRC
     - 8,219
   * - :doc:`f15_release_run`
     - 5ecd2af (branch ``eco-clock-wires``, release 1.2)
     - ``make signoff`` from a clean clone to GDS and views, ECO applied with the route around the
       untouched nets' wires (route 1, 0 violations); release run on the same build SIGNOFF PASS,
       29 passed; every own check passed, the clock check with clk_core spread 37.0 ps, skew 58.9
       ps and macro leads 31.6 to 38.5 ps; databases up to detailed route equal to run f14's
     - +35.8 (worst of all clocks, both modes, at sign-off)
     - +120.9 (func TT)
     - 0 (setup)
     - +8.7 (FF, func and shift)
     - 0 (19.55%)
     - 0 routing, 0 DRC
     - 8,219
   * - :doc:`f14_release_run`
     - 5d87cdc (branch ``tree-feeders``)
     - ``make signoff`` from a clean clone to GDS and views, ECO applied with a full detailed route;
       release run on the same build SIGNOFF FAIL on electrical alone (one net's slew at SS, 358.5
       ps against 320, laid out again by the ECO's route); every own check passed, the clock check
       with clk_core spread 38.3 ps, skew 59.0 ps and macro leads 30.9 to 37.6 ps
     - +28.2 (worst of all clocks, both modes, at sign-off)
     - +113.7 (func TT)
     - 0 (setup)
     - +5.9 (FF, func and shift)
     - 0 (19.55%)
     - 0 routing, 0 DRC
     - 8,219
   * - :doc:`t16_eco_kept_wires`
     - 2fbeea9 (branch ``eco-clock-wires``), routed database of f14
     - ``make final`` in a clone with run f14's build up to detailed route: the ECO again, its route
       around the kept wires of 55,358 untouched nets (0 violations, no DRT-1231, 37 minutes);
       ``signoff run --only`` ten checks, electrical among them: SIGNOFF PARTIAL, 10 passed; clk_core
       spread 37.0 ps, macro leads 31.6 to 38.5 ps; not a clean run
     - +35.8 (worst of all clocks, both modes, sign-off's slack check)
     - +120.9 (func TT)
     - 0 (setup)
     - +8.7 (FF, func and shift)
     - f14's
     - 0 routing, 0 DRC
     - 8,219
   * - t15 (:doc:`t16_eco_kept_wires`)
     - 52c0ad7 (branch ``eco-clock-wires``), routed database of f13
     - the ECO's repair and shift steps on a copy of run f13's routed database (the same 489 cells),
       then its route with the wires of 1,115 untouched clock nets kept; stopped in the route's first
       optimization pass when run f14 showed that signal nets move too, for trial t16
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not run
     - not run
     - not recorded
   * - f9
     - e5e9109
     - ``make signoff`` from a clean clone, stopped in detailed route: the commit still listed the
       shift-mode hold row that its ECO step repairs, and a row with nothing under it fails sign-off
     - +4.7 (tree), the same as f8 through the tree stage
     - not recorded
     - 0
     - +9.4 (FF, tree)
     - 0 (19.50%)
     - not run
     - 8,028 (tree)
   * - :doc:`v1_handoff_views`
     - 57f5014 (scripts not yet committed), layout of f2
     - hand-off views built and checked on run f2's database
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not run
     - not run
     - not applicable
   * - :doc:`f18_release_1_4`
     - 6789454 (release 1.4)
     - ``make signoff`` from a clean clone: post-route ECO applied at its third route (two
       DRT-1231 stops on untouched pass-through pins); SIGNOFF PASS, 27 passed; every own check
       passed but the clock check (clk_core register spread 45.4 ps, one macro lead 49.4 ps), exit 2;
       release run on the same build at 7fd69a9: SIGNOFF PASS, 29 passed
     - +4.6 (at sign-off)
     - not recorded
     - 0 (setup)
     - +8.0 (FF, at sign-off)
     - 0
     - 0 routing, 0 DRC
     - 8,220
   * - :doc:`f19_release_1_4`
     - b235100
     - ``make signoff`` on run f18's build, stages to detailed route reused by their stamps: delay
       cell step, leaf and macro steps, ECO applied at its third route; SIGNOFF FAIL on setup at SS
       (scan_in[0] to an input FIFO scan input, -5.4 ps), 27 passed; every own check passed, the
       clock check among them (spread 35.7 ps, leads 30.6 to 36.6 ps); the constraints' reference
       register, picked before the parasitics in the flow, found 13 ps early
     - -5.4 (at sign-off)
     - not recorded
     - -5.4 (setup)
     - +7.5 (FF, at sign-off)
     - 0
     - 0 routing, 0 DRC
     - 8,220
   * - :doc:`f20_release_1_4`
     - 721ec37 (release 1.4)
     - ``make signoff`` on the build of runs f18 and f19, stamps held to the ECO: trim stage (one
       HB4xp67 to its LVT twin on scan_in[0]'s path, -5.4 to +26.7 ps); SIGNOFF PASS, 28 passed,
       lock among them; every own check passed, the clock check among them (spread 35.7 ps, leads
       30.6 to 36.6 ps), exit 0; release run on the same build at 9f3217a: SIGNOFF PASS, 29 passed
     - +19.1 (at sign-off)
     - not recorded
     - 0 (setup)
     - +7.5 (FF, at sign-off)
     - 0
     - 0 routing, 0 DRC
     - 8,220

Pictures: ``f20_units.png`` is run f20's (release 1.4) final layout with the standard cells coloured
by unit and the SRAMs named. ``f18_units.png`` is run f18's final layout with the standard cells coloured
by unit and the SRAMs named. ``f16_eco_cells.png`` shows the two cells of the release 1.3 ECO, framed in red, on M1 to
M3 of run f16's final GDS, ``e8_eco_cells.png`` the same cells on run e8's, routed with every
other net held, and ``e10_eco_cells.png`` on run e10's, routed with the nets with a non-default
rule held. ``f15_units.png`` is run f15's (release 1.2) final layout with the standard cells coloured
by unit and the SRAMs named, and ``f15_clock_tree.png`` its clk_core tree over the floorplan; both
are byte for byte the same as run f14's ``f14_units.png`` and ``f14_clock_tree.png``, and
``f13_units.png`` and ``f13_clock_tree.png`` are run f13's. ``f10_units.png`` is run f10's (release 1.1) final layout with the standard cells
coloured by unit and the SRAMs named, and ``f10_clock_tree.png`` its clk_core tree over the
floorplan. ``f8_units.png`` is run f8's (release 1.0) final layout with the standard cells coloured
by unit and the SRAMs named, and ``f8_clock_tree.png`` its clk_core tree over the floorplan.
``f5_units.png`` is run f5's final layout with the standard cells coloured by unit and
the SRAMs named, and ``f5_clock_tree.png`` its clk_core tree over the floorplan. ``f2_route.png`` is
the routed design of run f2. ``f1_route.png`` is the routed design of run f1 and ``f1_congestion.png`` its global-route
congestion map. ``g1_congestion.png`` is the global-route congestion map of run g1. ``p3_place.png`` is the placed design of run p3 (macros dark blue, standard cells light
blue, taps yellow).
