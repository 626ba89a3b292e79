f20: make signoff of release 1.4 with the trim stage
====================================================

Run f20 is ``make signoff RUN_NAME=f20 SIGNOFF_FLAGS=--record`` of commit 721ec37, started at 15:20
in the clone and build folder of runs f18 and f19, with a copy of the locked limits beside the
clone. Commit 721ec37 adds the trim stage (``flow/trim.tcl``) after the post-route ECO and makes the
final stage read its database. No stage up to the ECO changed, so their content stamps held: the
stages up to detailed route are run f18's, built from an empty folder at commit 6789454 (md5 of
``5_place.odb`` 63238a38 and of ``8_route.odb`` 29bc82f9 in both runs), and the ECO is run f19's.
The trim stage and all later stages ran.

Trim
----

The setup step (85 s) read the ECO's database and parasitics at SS alone with the func constraints,
the parasitics first, and found the one endpoint under the 10 ps aim that sign-off had found in run
f19::

   Setup at SS (func, one corner, sign-off constraints): aim 10.0 ps; worst -5.4 ps before
   hold10641        HB4xp67_ASAP7_75t_R -> HB4xp67_ASAP7_75t_L on the path to u_input_fifo.buffer_1[104]$_DFFE_PP_/SI: -5.4 -> 26.7 ps
   endpoints under the aim: 1; cells changed: 1; worst setup at SS -5.4 ps before, 19.1 ps after

The hold step, one session per mode and corner side by side, read the hold slack through
``hold10641`` with its LVT and then its RVT master: 77.0 and 83.8 ps in func at FF, 58.0 and
64.9 ps in shift at FF, 179.7 and 200.9 ps in func at SS, 151.9 and 173.1 ps in shift at SS. The
floor is 10 ps. The same step with a floor of 1000 ps failed with FLW-0063, as it should.

Sign-off
--------

The final database (md5 289bf6f5) was written at 15:25. ``make signoff`` ended at 16:34 with exit
status 0, every line of its summary PASS. The sign-off command gave **SIGNOFF PASS**: 28 passed, lock
among them, and frozen, antenna, rebuilt, levels, faults and record do not apply (``--record`` wrote
its figures to ``runs/signoff.csv``)::

   slack setup/func/SS 0.019148 ns (at least 0), g_link[0].u_line_buffer.frame_word$_DFFE_PP_/QN to g_link[3].u_link_framer.read_word[20]$_SDFFE_PP0P_/D
   slack hold/func/FF 0.007549 ns (at least 0), g_link[1].u_link_framer.line[13]$_DFFE_PP_/QN to g_link[2].u_line_buffer.read_data[0]$_DFF_P_/SI
   SIGNOFF PASS loess_h2s: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run f20
     - Run f18
   * - Setup at SS, TT, FF (func)
     - +19.1, +135.7, +195.2 ps
     - +4.6, +133.8, +193.8 ps
   * - Hold at SS, TT, FF (func)
     - +13.5, +11.7, +7.5 ps
     - +13.5, +11.7, +8.0 ps
   * - Hold at SS, TT, FF (shift)
     - +27.7, +18.2, +7.5 ps
     - +26.6, +16.3, +8.0 ps
   * - clk_core register spread at SS
     - 35.7 ps (265.2 to 300.9)
     - 45.4 ps
   * - Macro clock leads at SS
     - 30.6 to 36.6 ps, all 28 pins
     - 31.5 to 49.4 ps
   * - Standard cells, area
     - 53,541, 8,220.3 um2
     - 53,541, 8,220.0 um2
   * - Hold buffers
     - 5,666, 7.03% of the area
     - 5,666, 7.03%
   * - SLVT share, utilization
     - 5.35% of cells, 55.85%
     - 5.35%, 55.85%
   * - Power on the workload, IR drop
     - 148.2 mW, 2.14% (15.0 mV)
     - 148.3 mW, 2.14% (15.0 mV)
   * - Clock slew, worst clock pin
     - 54.7 ps
     - 51.5 ps

Own checks: views, hold buffers, SLVT share, utilization, shift-mode hold (worst +7.5 ps, all 20
chains), clocks, floorplan, constraints, four-state reset run, reset-crossing check and scan shift
(20 chains flushed in 652 cycles) passed. The clock figures are those of run f19's ECO, which the
trim does not change: the check reads the same values in both runs. The worst setup path at SS is
again the framer's window check across the die, now +19.1 ps after the delay cell step of run f19.

The hand-off hold table, read with the hand-off shift constraints that time ``scan_en`` as an input,
gives +7.55 ps at FF as the worst hold of any path in shift mode, so ``scan_en``'s hold into the SE
pins is at least that.

``make check-clocks`` at the typical corner (``CLOCK_CORNERS=typical``, outside ``make signoff``)
ran on the same database for the TT column of the integration notes.

The picture ``f20_units.png`` is the final layout by unit (``make image-units``).

Release run
-----------

The release run ``signoff run signoff/loess_h2s.toml --release -j 12 --out build/signoff/release``
ran on the same build from 17:03 to 17:34, in the clone moved to commit 9f3217a (this record's first
form, the README and the integration notes after 721ec37; RTL and stage scripts unchanged) with a
copy of the locked limits beside it. It gave **SIGNOFF PASS**, 29 passed, lock and record among
them, and frozen, antenna, rebuilt, levels and faults do not apply::

   SIGNOFF PASS loess_h2s: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
