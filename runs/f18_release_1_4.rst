f18: make signoff of release 1.4
================================

Run f18 is ``make signoff RUN_NAME=f18 SIGNOFF_FLAGS=--record`` in a fresh clone of commit 6789454,
started from an empty build folder at 21:27 with nothing pulled forward. The commit holds the RTL of
release 1.4 (the write response of release 1.3 and the mends of five defects, commits bd9cc0d,
a17b128 and 6789454) and builds it with the stage scripts of release 1.2, unchanged. Run f18a,
``make final`` on commit a17b128 started at 20:45, was stopped in global route at 21:26, because the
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
29bc82f9, ``final.odb`` 623d2ef6). ``make signoff`` ended at 02:54 with exit status 2, after 5 hours
27 minutes, because one own check failed.

The sign-off command gave **SIGNOFF PASS**: 27 passed, and lock, frozen, antenna, rebuilt, levels,
faults and record do not apply (the clone had no copy of the locked limits beside it, so lock was
not compared in this run; ``--record`` wrote the 16 figures to ``runs/signoff.csv``)::

   slack setup/func/SS 0.004638 ns (at least 0), g_link[0].u_line_buffer.frame_word$_DFFE_PP_/QN to g_link[3].u_link_framer.read_word[20]$_SDFFE_PP0P_/D
   slack hold/func/SS 0.01353 ns (at least 0), pass_in[197] to u_pass_through.stage_1[197]$_DFF_P_/D
   SIGNOFF PASS loess_h2s: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (run f18)
     - Release 1.3 (README status table)
   * - Setup at SS, TT, FF (func)
     - +4.6, +133.8, +193.8 ps
     - +35.7, +120.9, +170.1 ps
   * - Hold at SS, TT, FF (func)
     - +13.5, +11.7, +8.0 ps
     - +18.9, +17.7, +8.7 ps
   * - Hold at SS, TT, FF (shift)
     - +26.6, +16.3, +8.0 ps
     - +31.5, +18.0, +8.7 ps
   * - Standard cells, area
     - 53,541, 8,220.0 um2
     - 53,933, 8,218.8 um2
   * - Hold buffers
     - 5,666, 7.03% of the area
     - 6,249, 7.76%
   * - SLVT share, utilization
     - 5.35% of cells, 55.85%
     - 5.13%, 55.85%
   * - Power on the workload, IR drop
     - 148.3 mW, 2.14% (15.0 mV)
     - 146.5 mW, 2.14%

The worst setup path is the framer's window check, from a line buffer's frame word counter of link 0
to the read word of link 3's framer, across the die. It meets the limit but not the 10 ps aim.

Own checks: views, hold buffers, SLVT share, utilization, shift-mode hold (worst +8.0 ps, all 20
chains), floorplan, constraints, four-state reset run, reset-crossing check and scan shift (20 chains
flushed in 652 cycles) passed. The clock check failed at SS in both modes::

   registers: min 265.2 max 310.6 mean 284.9 spread 45.4  FAIL over 40.0
   macro u_anc_formatter.g_queue\[0\].u_queue.u_macro/clk               235.5 lead   49.4  FAIL outside 30.0 to 40.0

Insertion delay and skew meet their limits on every tree (clk_core 310.6 ps latest, skew 75.2 ps at
SS), and the other 27 macro pins lead by 31.5 to 38.2 ps. The clk_core register spread was 56.9 ps
after the tree stage on the routed parasitics, and the leaf step of the post-route ECO brought it to
47.0 ps by its own measure. The same scripts gave 37.0 ps on release 1.2's netlist. Both misses stand
in ``signoff/pending``. The picture ``f18_units.png`` shows ancillary queue 0's macro at the north-west
corner with few cells near it, so its clock branch is short. A further pass of the leaf step, or a tree retuned to the new netlist, was
not run.

Release run
-----------

The release run ``signoff run signoff/loess_h2s.toml --release -j 12 --out build/signoff/release``
ran on the same build from 02:56 to 03:34, in the clone moved to commit 7fd69a9 (records, documents
and the bench check of commit 651daf7 after 6789454; RTL and stage scripts unchanged) with a copy of
the locked limits beside it. It gave **SIGNOFF PASS**, 29 passed, lock and record among them, and
frozen, antenna, rebuilt, levels and faults do not apply. The own clock check is not part of it, so
its two misses stand.
