e8: release 1.3 ECO routed with other nets held (runs e8, e9 and e10)
=====================================================================

Run e8 tried a new route step for the release 1.3 ECO on the build in ``build/`` (release 1.2's final
database from run f15, md5 ``4d08e2d1``, and the ECO's edited database ``9_eco_placed.odb``, md5
``b8f4b4bb``, the same in runs e7 and e8). Run e7 and run f16 had routed the seven touched nets
with release 1.2's route step, which keeps the other nets' wires but lets the router lay out
again any net in its way: 25 nets were re-laid against the goal of 14. Run e8 decided the step
that ``make eco-ro-write-error`` now runs (commit a63522a), and it is not a clean run: its steps
were started by hand, in the order below, at commits between 24e219d and a63522a.

The step
--------

``ECO_STEP=route`` in ``eco/ro_write_error/eco.tcl``:

* Every net outside the touched list becomes a special net for the route. Its wire shapes (path
  segments and vias) are copied into a special wire, which the router takes as fixed, its own wire
  is detached and its global-route guides are taken off.
* The preferred access points of every pin are cleared, the router routes the touched nets (at
  most 24 iterations), and then the copies go, each held net is a regular net again with its own
  wire attached and its guides restored, and its shapes are compared with those read before the
  route, by layer or via name and coordinates. A held net whose shapes differ stops the step.
* If violations remain, the held nets that the router's report names are released (they stay
  regular nets with their wires, which the router may change) and make runs the step again, up to
  three attempts. If the step still stops, release 1.2's route step runs as before.

Attempts
--------

1. First form, all 56,408 other nets held: the route kept one M2 short between ``_37871_[1]`` (a
   touched address net) and ``_22352_`` at (142.587, 24.480) through all 64 iterations (23
   minutes), and the router then crashed writing its access points back to the database (signal
   11 in ``dbITerm::setAccessPoint``). Two one-iteration probes showed that clearing the pins'
   preferred access points first avoids the crash; with ``-no_pin_access`` instead, the router
   stopped on an assertion in its pin access.
2. With access points cleared, 24 iterations and the release: attempt 1 ended with the same single
   short and released ``_22352_``; attempt 2 ended with 0 violations at its third iteration (8 nets
   routed, 81 um of wire, 241 vias). The restore check then failed: all 56,266 held nets with a
   wire had lost every shape (first ``_00000_``), because the router empties a special net's
   regular wire when it writes its result back. This is the failure of the new check on a bad
   input.
3. With each held wire detached during the route and attached afterwards, attempt 2 ended with 0
   violations again, and the restore check passed on all 56,407 held nets::

      applied: 2 cells of the patch plan, 1 pin reconnected, 7 nets touched (detailed route of the
      7 touched nets in attempt 2, 1 nets released _22352_, 56407 other nets held as special nets,
      their wires unchanged)

   The flow's timing summary of the routed database equals release 1.2's own post-route ECO
   summary to the tenth of a picosecond (SS setup +33.2, SS hold +13.6, FF setup +172.8 and FF hold
   -5.7 ps on one endpoint, the same endpoint count as release 1.2; the flow's session holds both
   corners, which sign-off does not).

A later ``make eco-ro-write-error``, run by mistake as a prerequisite of ``make image-eco`` while
the first sign-off run of e8 was reading the ECO's database, rebuilt the stage from its start: it
removed the final database (the sign-off run was stopped and started again on a new route) and
reproduced the edited database byte for byte and attempt 1's single short and release. It was
stopped in attempt 2. Attempt 2 and the finish stage were then run again by hand.

Timing of the touched nets on the ECO's extraction (``9_eco_check_func.txt``,
``9_eco_check_shift.txt``), in ps:

.. list-table::
   :header-rows: 1

   * - Mode
     - SS setup
     - SS hold
     - FF setup
     - FF hold
     - Slew, capacitance
   * - func
     - +1,172.6
     - +66.3
     - +1,443.9
     - +33.2
     - 0, 0
   * - shift
     - +4,298.2
     - +66.3
     - +4,569.5
     - +29.8
     - 0, 0

Sign-off of the ECO level
-------------------------

``signoff run signoff/loess_h2s_ro_write_error.toml -j 8`` on e8's database gave SIGNOFF FAIL,
27 passed, failed: routing, drc and goals::

   FAIL  routing      5 of 7 items passed
           fail rules/Corner_Spacing/M2: 2 ... _05201_ and _37873_[0] at 144.606 23.895 um,
                _22277_ and _22352_ at 143.089 24.471 um
           fail rules/Corner_Spacing/M3: 5 ... _00103_ and eco_ro_write_error_2_y at 148.275 24.239 um,
                _17303_ and eco_ro_write_error_1_y at 142.587 24.942 um, _21814_ and _37871_[1] at
                146.511 24.505 um and 2 more
   FAIL  drc          3 of 4 items passed
           fail rule/M3.S.6: 3 of 'Min. corner-to-corner spacing between two M3 : 20nm' at
                (148.28, 24.24), (146.55, 24.50), (146.51, 24.50)
   FAIL  goals        5 of 6 items passed
           fail pending/nets_rerouted: nothing fails under the pending row ...: remove the row

The frozen figures met every goal: ``nets_rerouted`` 8 (the 7 touched nets and the released
``_22352_``) against 14, cells_added 2, cells_moved 0, and the frozen table found no change. Its
goals check failed only because ``signoff/pending`` still lists the goal. Setup (+35.8 ps) and hold
(+8.7 ps) at sign-off, power (146.49 mW), equiv, gatesim, bench, mutants, coverage, clocks, lvs and
ir passed.

Every one of the 7 corner-spacing misses lies between a newly routed net and a held neighbour, and
the router's own report had none: it did not check corner spacing against the held special wires.
So the held route meets the rerouting goal but not the layout rules, and ``make`` keeps release
1.2's route step (route of run f16, 0 misses at sign-off, 25 nets re-laid) as the default; the held
route runs with ``ECO_ROUTE_HELD=1``. The next step is to release from the start the held nets that
lie close to the touched nets, so that the router checks them with every rule
(``ECO_ROUTE_NEAR``, the margin in um around the touched nets' guides).

Second form: held nets near the touched nets released (e9)
-----------------------------------------------------------

The same build was routed again at commit cf6a90b with ``ECO_ROUTE_NEAR=0.1``, by hand
(attempts, then the check, finish and GDS commands of the stage). Every held net with a path
segment within 0.1 um of one of the 137 guides of the touched nets was released: 457 nets, which
stayed regular with their wires, and 55,951 were held. Attempt 1 took 5 minutes 48 seconds for its
first iteration (109 violations, 23,344 um of wire in the routed nets) and ended with 0 violations at
its fourth; the held wires were unchanged. The touched nets' worst slacks were func SS setup
+1,176.1, SS hold +66.6, FF hold +33.5 ps and shift FF hold +30.0 ps, with no slew or capacitance
miss.

``signoff run signoff/loess_h2s_ro_write_error.toml -j 8 --only routing,drc,frozen,goals`` passed
frozen and failed routing on 21 misses, more than e8's 7: Corner_Spacing on M3 (15), M4 (1, between
``clknet_leaf_74_clk_core`` and ``net10692``) and M5 (1), and end-of-line rules on M2 (4, all between
``_07272_`` and ``u_pass_through.stage_1[94]``). They lie across the released area and between
released and held nets. The run was stopped before drc and goals had reported, so its
``nets_rerouted`` is not known. The guides of the touched nets reach far enough that the release
takes in hundreds of nets, and the router then lays them out again beside held wires that it does
not check fully. This form is not kept as a default either; a narrower release (the nets whose
wires come near the touched nets' final wires, found after a first held route) has not been tried.

Not run on e8's database: the own checks (clocks, hold buffers, SLVT share, utilization, shift
hold, scan shift, four-state reset), the hand-off views and the release run. Run f16 ran them on
the database of the old route.

``runs/e8_eco_cells.png`` is the picture of the two cells on e8's final GDS.

Third form: only the nets with a non-default rule held (e10)
-------------------------------------------------------------

The nets that release 1.2's route step laid out again beside the touched ones (run e7) were 14
clock trunk nets and 9 signal nets. A listing of the nets with a non-default rule in release 1.2's
final database gave exactly those 14 clock nets (``net496``, ``net496_regs``, ``clk_core_regs`` and
the ``clknet_0`` and ``clknet_1`` nets of clk_core, clk_core_regs, clk_hdmi, clk_pass and clk_sdi,
rules ``CTS_NDR_0`` to ``CTS_NDR_6``). The router lays out again every net with a non-default rule
in that step, wherever it lies. The step's third form (``ECO_ROUTE_HOLD=ndr``, commit 4eea734)
holds those 14 nets alone, as special nets with their 336 wire shapes copied, and leaves the
56,394 other nets regular with their wires, so that the router checks every rule against them and
may move them where the touched nets need room. It was run by hand on e8's edited database
(``9_eco_placed.odb``, md5 ``b8f4b4bb``) in a folder of its own, at 64 iterations::

   ECO route: attempt 1, 14 nets held as special with 336 wire shapes, wires of 0 touched nets
   removed, 0 nets released, 56394 nets without a non-default rule left regular (hold: ndr)
   [INFO DRT-0199]   Number of violations = 31.
   [INFO DRT-0199]   Number of violations = 12.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 04:47:58, elapsed time = 00:38:45, memory = 23759.74 (MB), peak = 26251.63 (MB)

The held wires were unchanged. The flow's timing summary was again release 1.2's own (SS setup
+33.2, SS hold +13.6, FF setup +172.8, FF hold -5.7 ps on one endpoint, with both corners in one
session). The touched nets' worst slacks on the ECO's extraction, in ps:

.. list-table::
   :header-rows: 1

   * - Mode
     - SS setup
     - SS hold
     - FF setup
     - FF hold
     - Slew, capacitance
   * - func
     - +1,175.5
     - +65.8
     - +1,445.6
     - +32.9
     - 0, 0
   * - shift
     - +4,301.0
     - +65.8
     - +4,571.1
     - +29.6
     - 0, 0

The check, finish and GDS commands of the stage then ran, and the final database and GDS were
copied into ``build/eco_ro_write_error/pd``. ``signoff run signoff/loess_h2s_ro_write_error.toml -j 6
--only routing,drc,frozen,goals`` gave::

   PASS  frozen       5 of 5 items passed
   PASS  routing      6 of 6 items passed
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  drc          3 of 3 items passed

with ``nets_rerouted`` 10, ``cells_added`` 2, ``cells_moved`` 0, ``router_violations`` 0 and
``drc_violations`` 0. Goals reported an error only because a run limited by ``--only`` measures no
bench or die-area figure. A comparison of the NETS sections of release 1.2's and e10's final DEFs
found the same ten: the two new nets, the five touched nets that existed before, and three
neighbours (``_22142_``, ``_22352_`` and ``net6411``). The routing note means that sign-off judged the
14 held clock nets by the LEF's spacing, not by their double-spacing rule; their wires are release
1.2's, unchanged.

This form meets the goal and the layout rules, so make's ECO stage runs it by default (commit
4eea734), with release 1.2's route step as the fall-back should it stop, and ``signoff/pending``
lost its ``nets_rerouted`` row (commit 192d37d). Run f17 is its clean run. ``runs/e10_eco_cells.png``
is the picture of the two cells on e10's final GDS.
