f11: the new tree through detailed route, and the ECO on the routed parasitics
=============================================================================

Run f11 is ``make signoff SIGNOFF_FLAGS=--record RUN_NAME=f11`` in a fresh clone of commit 48b8795
(branch ``tree-feeders``), laid out as CI lays out a checkout, started from an empty build folder at
23:50. That commit carries the tree stage of runs c16 and c18 (long clk_core branch nets split, late
leaf padding, macro branches set again with 32 ps of derated lead) and the ECO's macro lead step
(record :doc:`c18_macro_retarget`).

The run stopped in the ECO's repair step at 01:59 (below). The ECO was then mended and extended at
commit 46955ae, pulled into the same clone, and ``make signoff`` was started again at 02:28; it redid
the ECO stage and everything after it. The second part is therefore not a clean run of one commit,
and its figures are not a release.

Stages up to the routed database
--------------------------------

The placed database has the checksum of runs f8 and f10 (7a5dfdae).

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
     - Result
   * - Synthesis to placement
     - 15 min
     - 2.1 GB
     - as runs f8 and f10
   * - Clock trees and hold repair
     - 30 min (the tree step 22)
     - 1.9 GB
     - setup +3.5 ps at SS; hold at FF +9.8 ps, shift +14.2 ps; hold buffers 6.43%
   * - Global route and repair
     - 15 min
     - 2.3 GB
     - 0 overflow (19.57% usage); setup +9.7 ps at SS, hold -9.6 ps at FF on 1 endpoint (both
       corners loaded)
   * - Detailed route (14 threads)
     - 63 min
     - 28.0 GB
     - 0 violations; setup +52.7 ps at SS, hold +7.0 ps at SS and -16.1 ps at FF on 41 endpoints
       (both corners loaded)

The clk_core tree at each stage
-------------------------------

The clock check (SS, func, nominal delays) on the tree database with the placement estimate, on the
global-route database with the global-route estimate (``estimate_parasitics -global_routing``,
written as SPEF), and on the routed database with its extracted SPEF (``8_route.spef``):

.. list-table:: clk_core and the other trees at SS, func (ps)
   :header-rows: 1

   * - Figure
     - Tree stage
     - Global-route estimate
     - Routed, before the ECO
   * - clk_core registers
     - 268.5 to 300.5
     - 267.3 to 317.2
     - 254.0 to 311.0
   * - clk_core register spread
     - 32.1
     - 49.9
     - 57.0
   * - clk_core skew (limit 80)
     - 56.6
     - 68.2
     - 79.6
   * - Macro leads, all domains
     - 23.3 to 36.5
     - 24.3 to 42.7
     - 14.7 to 42.3
   * - clk_hdmi, clk_sdi, clk_pass spread
     - 14.1, 16.0, 14.5
     - 16.6, 17.6, 17.4
     - 17.2, 22.6, 20.5

The same tree (the same cells, places and connections at the tree stage as runs c16 and c18, apart
from the macro pads) gave 33.8, 38.2 and 49.9 ps of clk_core spread on the global-route estimate in
c16, c18 and f11, and 57.0 ps routed. The tree stage's fix of the spread does not survive routing:
the long upper-tree nets take a different route each time. On the global-route estimate the latest
register, 317.2 ps, is behind 20.9 ps of wire into ``clkbuf_2_3_0_clk_core`` on
``clknet_1_1_0_clk_core``, a net of two loads over 120 um that crosses the macro row northwards (the
split leaves nets of one or two loads alone), and a framer clock gate (``clkgate_219``, 30.8 ps).

The ECO at commit 48b8795
-------------------------

The macro step resized 19 branch buffers. The leads went from 14.7 to 42.3 ps to:

.. code-block:: text

   clk_core register mean 273.9 ps (before 273.7), leads 25.5 to 37.2 ps
   clk_hdmi register mean 199.4 ps (before 199.1), leads 27.5 to 32.1 ps
   clk_sdi  register mean 224.9 ps (before 224.9), leads 21.9 to 35.5 ps
   resized: 19 buffers

A resize moves a pin by about 10 ps at most, so the pins that routing left under 20 ps stay short.

The repair step then stopped:

.. code-block:: text

   Error: eco.tcl, 255 invalid command name "NULL"

The slew report listed the output port ``scan_out[9]`` at 331.8 ps, against the step's 288 ps. The
step looked its net up as a pin's, and the timer's Tcl interface gives a port no net, so the step
called a method on a null net. No run before had a port in that report (run f10: 11 nets, no port).
``make signoff`` failed at its gds part and ran nothing after it.

The ECO at commit 46955ae
-------------------------

Commit 46955ae makes three changes to the ECO:

* An output port over the slew limit gets a buffer of its own from the database, placed by the same
  rule of distance from the driver as the other slew buffers, and the buffer drives the port alone.
* A register leaf step runs first (``flow/eco_leaves.tcl``). On the routed parasitics at SS, with
  the func constraints and their derate, it sets a 34 ps window (35.7 ps derated) centred between
  the 1st and 99th percentiles of each domain's registers. The driver of each leaf with a register
  outside the window, and the two tree cells above it, are candidates. Deepest first, each keeps the
  size that leaves the domain's registers least outside the window, if the slew at its registers
  stays under 45 ps and the worst setup slack to and from them at 10 ps (or at what it was). Up to
  three passes.
* The macro step reads the leaf step's database and passes on both steps' resized cells to the
  repair step.

Tried on a copy of run f11's routed database before the second start: the leaf step made 42 resizes
(clock gates, leaf buffers and a few branch buffers, both up and down), and the clk_core registers
went from 266.7 to 326.5 ps (spread 59.8 ps derated, 57.0 nominal) to 272.9 to 315.8 ps (42.9 derated,
40.9 nominal). The macro step then left leads of 26.1 to 37.8 ps (clk_core), 27.5 to 32.1 (clk_hdmi)
and 21.9 to 35.5 (clk_sdi), and the repair step placed 578 cells, 58 of them the two steps' resized
clock cells, with 18 slew buffers for 14 nets and the port.

The second start
----------------

``make signoff`` at 46955ae skipped every stage up to the routed database and ran the ECO:

.. code-block:: text

   clk_core after: registers 272.9 to 315.8 ps, spread 42.9 (40.9 nominal)
   resized: 42 cells
   clk_core register mean 274.5 ps (before 274.3), leads 26.1 to 37.8 ps
   clk_hdmi register mean 199.4 ps (before 199.1), leads 27.5 to 32.1 ps
   clk_sdi  register mean 224.9 ps (before 224.9), leads 21.9 to 35.5 ps
   ECO: 14 nets and 1 ports over 288.0 ps of slew, 18 buffers
   ECO: placed: 579 new or resized cells, 59 of them clock tree cells of the leaf and macro steps
   before: fast shift hold WNS     -0.0 ps TNS       -0.0 ps failing      1
   after:  fast shift hold WNS     10.1 ps TNS        0.0 ps failing      0 (placement, parasitics of changed nets from pin loads)

Before the repair, the routed database read setup +54.0 ps at SS and hold -13.5 ps at FF on 31
endpoints (both corners loaded, after the leaf and macro steps). The ECO's full detailed route
reached 6 violations (3 shorts on M1, 3 on M2) in its optimisation passes and kept them through 32
stubborn-tile passes, so the run was stopped at 04:02, about 80 minutes into the route, as not
converging. No GDS, no sign-off and none of the own checks ran on this database.

The cause: the tree stage sets its cells FIRM, and the ECO's legalisation moves only PLACED cells.
``check_placement`` on the repair step's database lists nine resized tree cells over their
neighbours, among them ``clkgate_102`` (ICGx8DC), ``clkbuf_leaf_12_clk_core`` (BUFx24) and
``clksplit_35`` (BUFx24, over a tap). Commit 3ceff12 places resized tree cells for the ECO's
legalisation and fixes them again after it, and the stage now runs ``check_placement`` and stops on
an overlap. The repair step on a copy of run f11's routed database then legalised all 578 cells and
``check_placement`` passed; that database was not routed.

What this run settles
---------------------

* The tree stage's clk_core spread of about 32 ps does not survive routing (57.0 ps routed here), so
  the spread has to be corrected on the routed parasitics. The leaf step does that with resizes only:
  on this run's routed database, 57.0 to 40.9 ps; not routed and not yet within 40 ps.
* Routing also moved the macro leads by up to -9 ps from the tree stage. The macro step brings most
  of them into 30 to 40 ps, but resizes reach about 10 ps, and in the second start four pins stayed
  short (the step's own figures, against the register means of its first pass): the link 1 SDI read
  clock (21.9 ps), the link 1 output FIFO write clock (26.0), the input FIFO's low write clock (27.3)
  and ancillary queue 3 (28.4).
* clk_core's skew came within 0.4 ps of its 80 ps limit on the routed database before the ECO; the
  leaf and macro steps bring the latest register in and the earliest macro pin later.

Weakness found: two sessions of the macro step on the same copy of run f11's routed database took
the pins in different orders, and one pin (line-buffer bank 2 of link 0, at 31.5 ps) got a resize in
one of them only (17 resizes against 16, with the same summary of leads), so the step does not yet
repeat exactly. The cause was not traced.

Not run: the ECO's route with commit 3ceff12, and everything after it (GDS, views, sign-off, own
checks). Release 1.1 (run f10) stays the signed-off build.
