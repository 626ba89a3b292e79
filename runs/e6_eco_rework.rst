Run e6: the post-route ECO reworked on run f5's routed database
=================================================================

Run f5 (57f5014) ended with SIGNOFF FAIL on hold and slew, because its post-route ECO stopped in
detailed routing (DRT-1231). This record covers the analysis of its two failure classes, slew and
the router stop, and the trial of the reworked ECO stage (commits fc4729b and 927e7cf) on run f5's
routed database (``8_route.odb`` and ``8_route.spef`` of that run).

Slew: why the flow missed 114 pins
----------------------------------

The sign-off command put 114 pins over the kit's 320 ps at SS (102 at TT, 115 at FF). They sit on
four nets. For each, the slew that the flow's estimates gave on run f5's global-route database
(placement estimate and global-route estimate in one OpenROAD session, worst of the flow's SS and
FF views) is set against the extracted slew that the sign-off command read at SS:

.. list-table::
   :header-rows: 1

   * - Net
     - Driver and loads
     - Placement estimate (ps)
     - Global-route estimate (ps)
     - Sign-off, SS (ps)
     - Pins over 320 ps
   * - ``_04104_``
     - SDFHx1 QN, 3 loads, one of them a scan input 94 um away across the macro row
     - 247.5
     - 296.9
     - 371.9
     - 4
   * - ``net5932``
     - BUFx10, 104 loads within about 15 x 5 um
     - 161.2
     - 238.0
     - 328.4
     - 31
   * - ``net5860``
     - BUFx10, 117 loads within about 13 x 10 um
     - 175.6
     - 252.6
     - 370.8
     - 63
   * - ``net10183``
     - BUFx16f, test enable of 24 framer clock-gate copies, about 100 um from its driver
     - 347.7
     - 279.7
     - 345.9
     - 16

On the enable of 117 loads the slew grew from 144 ps at its driver to 371 ps at its farthest load
in the routed wire, which neither estimate sees; the long nets read 19 to 20% under the extracted figure (worst pins) at global route, where the
repair kept 10% of the limit in reserve. The ECO stage's ``repair_design`` found only 7 violations
because it reads no SPEF: it warns EST-0027 and falls back to wire-load models. Extracting in the
same session (``extract_parasitics``) did not change that: the timer then saw no slew violation at
all, and ``repair_design`` repaired nothing.

Changes (fc4729b):

* The flow's constraints limit fanout to 40 (``set_max_fanout``), so that the repair splits the
  large enables at placement. On a placement of fc4729b no net had more than 40 loads (run f5: 142
  nets over 48), and clk_core's setup slack after placement was +38.8 ps (run f5: +20.2 ps).
* The global-route repair keeps 20% of the slew limit in reserve instead of 10%.
* The ECO buffers every net whose extracted slew exceeds 288 ps, from the timer's report on the
  SPEF: loads are split by placement into groups of at most 16 within 20 um, and each group gets a
  BUFx4, at its centre when it lies within 30 um of the driver and halfway along otherwise.

The router stop
---------------

Run f5's ECO router stopped with DRT-1231 on ``pass_out[63]$_DFF_P_/D``, a flop in the first row of
the south band among the pass-through input buffers. Its neighbourhood (1 um to either side, one row above and below) was compared
between the routed database and the ECO's placed database, in run f5's ECO and again in run e6:
no cell was added, moved or resized there.

Run e6 ran the reworked ECO's repair step (fc4729b) on run f5's routed database:

* setup: none under 15 ps at SS, so no delay cell was swapped;
* slew: 19 nets over 288 ps (232 pins in the report over both corners), 75 buffers;
* hold: 508 endpoints within the 12 ps margin, 490 delay cells inserted (RSZ-0064: not every
  endpoint reached the margin);
* 565 new or resized cells, 1,058 nets with their wires removed, legalised with a largest move of
  44.4 um.

Its route step, incremental as in run f5, took about 13 minutes for each of the router's first two
passes (1,863 violations after the first, 72 after the second, 26.4 GB at most) and stopped 33
seconds into the third (optimisation iteration 2) with DRT-1231 on the same pin,
``pass_out[63]$_DFF_P_/D``. A second attempt that removed that pin's net's wires first was
started and then stopped by hand, before it reached the third pass, since its memory and that of
the next clean run's detailed route would not both fit. The cause of the stop is not
established.

Full detailed routes have ended with no violations in every run of the flow (f1, f2, f5). The
route step (927e7cf) therefore removes every wire and routes the whole design again from the
global-route guides, at about the cost of the first detailed route (56 minutes at 14 threads in
run f5). At 927e7cf a stop with DRT-1231 started the step again, up to three times; since a full
route of the same database repeats itself at a fixed thread count, that retry was taken out after
release 1.0 (a stop now leaves the ECO not applied, with the pins named in the status).

Not run here: the full route of the ECO on this database, and the sign-off command on an ECO
result. Both come with the next clean run.

The cfg_clk port
----------------

``make check-clocks`` with the port line added (76b8523) on a copy of run f5's final database and
its extraction gave the cfg_clk port 612.8 ps at SS (378.4 ps at FF), 313.6 ps (204.5 ps) after the
mean clk_cfg register arrival. Traced back, the port buffer sat behind 21 padding buffers of the
tree's balancing (341 ps at SS): the branch to the port buffer has no sink below it, and the
balancing read its latest arrival as 0 ps. Balancing now skips a subtree without sinks (76b8523).
