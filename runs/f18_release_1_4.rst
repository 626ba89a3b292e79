f18: make signoff of release 1.4
================================

Run f18 is ``make signoff RUN_NAME=f18 SIGNOFF_FLAGS=--record`` in a fresh clone of commit 6789454,
started from an empty build folder at 21:27 with nothing pulled forward. The commit holds the RTL of
release 1.4 (the write response of release 1.3 and the mends of five defects, commits bd9cc0d,
a17b128 and 6789454) and builds it with the stage scripts of release 1.2, unchanged. Run f18a, the
same command on commit a17b128 started at 20:45, was stopped at global route at 21:26, because the
reset-crossing check then found seven more registers to mend (commit 6789454). Its placement gave
+18.3 ps and its clock tree +3.3 ps of setup at SS, so the first mends cost no timing there.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
     - Result
   * - Synthesis to placement
     - 13 min
     - 2.1 GB
     - clk_core +13.4 ps at placement (flow SDC, ideal clocks)
   * - Clock trees, hold repair in both modes
     - 25 min (the tree step 18)
     - 1.9 GB
     - setup +18.5 ps at SS; hold +9.6 ps at FF in func and +14.6 ps in shift after repair
   * - Global route and repair
     - 12 min
     - 2.3 GB
     - 0 overflow (19.82% of the resources used); setup +6.7 ps at SS, hold +2.2 ps at FF
   * - Detailed route (14 threads)
     - 54 min
     - 28.1 GB
     - 0 violations; setup +5.2 ps at SS, hold -19.6 ps at FF on 77 endpoints (both corners
       loaded)
   * - ECO, leaf, macro, repair and shift steps
     - 19 min
     - 2.4 GB
     - 90 leaf resizes, 24 macro branch resizes and 2 pads taken out, 581 new or resized cells in
       all; clk_core register spread 56.9 ps before the leaf step and 47.0 ps after it (44.7
       nominal), clk_sdi 53.3 and 29.0 ps
   * - ECO, route step (14 threads)
     - 42 + 43 + 48 min
     - 30.0 GB
     - routes 1 and 2 of the touched nets (1,108 nets, 54,772 kept) stopped in their third pass
       with DRT-1231, no access point on ``u_pass_through.stage_2[54]$_DFF_P_/SI`` and then on
       ``u_pass_through.stage_1[132]$_DFF_P_/SE``, pins that no ECO step had touched. Route 3,
       with the nets of both pins removed too, ended with 0 violations. Setup +4.6 ps at SS,
       hold -6.8 ps at FF on one endpoint (both corners loaded)

The retry on DRT-1231, which earlier runs had taken only with a stand-in for the router, ran here
with the real router twice and then routed clean, as the route step intends.

Sign-off
--------

The final database and GDS were written at 01:48 (md5 of ``5_place.odb`` 63238a38, ``8_route.odb``
29bc82f9, ``final.odb`` 623d2ef6). The views, the sign-off command and the own checks followed in
the same ``make signoff``; their results were not in when this record was first written.
