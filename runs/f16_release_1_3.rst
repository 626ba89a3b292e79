f16: make signoff of release 1.3 (ECO: a write to an RO register answers SLVERR)
==================================================================================

Run f16 is ``make signoff RUN_NAME=f16 ECO_SIGNOFF_FLAGS=--record`` in a fresh clone beside a copy
of the documents, with an empty build folder. It started at 03:46 at commit acd7834 and ended at
08:42 with exit status 0, after 4 hours 56 minutes. It rebuilt release 1.2 and judged it with its
own configuration, then applied the ECO and judged the ECO level with
``signoff/loess_h2s_ro_write_error.toml``. The ECO level's rows of ``runs/signoff.csv`` come from
this run.

Three things were done to the run from outside, and they are listed here because they change what
"one make signoff at one commit" means:

* At 05:17, while release 1.2's detailed route ran, the clone was moved to commit 1768d04, whose
  RTL patch writes the write decode as comparisons (run e7 found that Icarus rejects the set
  membership of acd7834's patch). No stage of release 1.2 reads the patch.
* At 06:56 the clone was moved to commit 65e1dc0, which adds the ``nets_rerouted`` row to
  ``signoff/pending`` and the ``image-eco`` target. Release 1.2's parts do not read either.
* At 06:43, once release 1.2's GDS existed, ``make eco-ro-write-error`` was started by hand in the
  same clone so that the ECO's route ran while make signoff built release 1.2's views. It ended at
  07:48 with exit status 0, and make signoff's ``eco-stage`` part then found the stage up to date.

Release 1.2
-----------

Every database of release 1.2 is byte for byte run f15's (``5_place`` 7a5dfdae, ``8_route``
aab1be2b, ``final.odb`` 4d08e2d1). Its sign-off gave **SIGNOFF PASS**, 29 passed (frozen, antenna,
rebuilt, levels and faults do not apply), and the record check passed against release 1.2's rows.
Every own check of release 1.2 passed, as in run f15.

The ECO
-------

The patch finder compared the fan-in cone of ``cfg_bresp[1]`` in release 1.2's final database with
the one in the patched netlist over every value of their 18 leaves::

   leaves: 18, points: 262144, points where release 1.2 differs: 136
   12 patches found; chosen: [('NAND3x1_ASAP7_75t_R', {'A': '_37871_[1]', 'B': '_37872_[0]', 'C': '_37873_[0]'}),
                              ('AND3x1_ASAP7_75t_R', {'A': '_37418_', 'B': '_05202_', 'C': 'first'})]
   points where the patched database differs from the patched RTL's netlist: 0

``_37871_[1]``, ``_37872_[0]``, ``_37873_[0]`` and ``_05202_`` are the QN outputs of
``write_word[3]``, ``[2]``, ``[0]`` and ``[4]``. The NAND3 is 1 when one of address bits 3, 2 and 0
is set, and the AND3 passes release 1.2's decode of a mapped low word (``_37418_``) only with bit 4
clear and the NAND3 at 1, which removes exactly the RO words ID (0), STATUS (2) and 16 to 31 from
the OKAY answer. The AND3's output takes the place of ``_37418_`` on pin B1 of ``_69808_``, the
AOI221 that forms the register's next state. The cells were placed 0.30 and 0.34 um from the mean of
their pins, in the place of 3 and 2 fill cells, with one free site on each side. The route of the
7 touched nets kept the wires of the 56,267 other nets and ended at its first try with 0 violations.
The timing check of the touched nets found no miss (worst hold +29.5 ps, shift mode at FF, on an SI
pin fed by an address register). The ECO's ``final.odb`` is byte for byte run e7's (711ad90d).

The ECO level's sign-off gave **SIGNOFF OPEN**: 28 passed, goals open, and antenna, rebuilt,
levels, faults and record not applicable (record was written). The frozen table passed with 0
changes to placement, clock tree, pins, pin order and outline. Its figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Run f16
   * - cells_moved
     - at most 0
     - 0
   * - cells_added
     - at most 4
     - 2
   * - cells_removed, cells_resized
     - none set
     - 0, 0
   * - nets_rerouted
     - at most 14
     - 25, open

The router laid out again, besides the 7 touched nets, the clock trunk nets of every domain
(``clk_core_regs``, ``net496``, ``net496_regs`` and the ``clknet_0`` and ``clknet_1`` nets) and
nine signal nets beside the new cells, by a comparison of the start and final DEFs of run e7. The
clock tree's cells, places and sinks are unchanged, and its figures moved by at most 0.2 ps.

Before and after
----------------

.. list-table:: Sign-off figures, release 1.2 and release 1.3 of run f16 (ps unless given)
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Setup, func SS / TT / FF
     - +35.8 / +120.9 / +170.3
     - +35.7 / +120.9 / +170.1
   * - Hold, func SS / TT / FF
     - +18.6 / +17.7 / +8.7
     - +18.9 / +17.7 / +8.7
   * - Setup, shift SS / TT / FF
     - +2,377.9 / +2,518.0 / +2,586.6
     - +2,377.9 / +2,518.0 / +2,586.8
   * - Hold, shift SS / TT / FF
     - +31.5 / +18.0 / +8.7
     - +31.5 / +18.0 / +8.7
   * - Standard cells, area
     - 53,931, 8,218.6 um2
     - 53,933, 8,218.8 um2
   * - Hold buffers
     - 6,249, 7.76%
     - 6,249, 7.76%
   * - Power on the workload, IR drop
     - 146.49 mW, 2.14%
     - 146.49 mW, 2.14%
   * - clk_core at SS: insertion, skew, spread
     - 234.7 to 293.6, 58.9, 37.0
     - 234.8 to 293.8, 58.9, 37.1
   * - Hand-off hold of ``scan_en`` into SE at FF
     - +4.05
     - +4.12

Every own check of the ECO level passed: the ECO stage and its timing check, SLVT 5.13% of the
cells, utilization 55.85%, shift hold at FF +8.7 ps on every chain, every clock limit at SS in both
modes (the 28 macro leads 31.7 to 38.3 ps), the constraint and supply check, the four-state reset
run of the patched RTL, the scan shift of all 20 chains, the views with the LEF equal to release
1.2's, and the hold-buffer report. The timing models moved by at most 0.46 ps on any interface
(``checks/interface_change.txt`` of the views; integration notes, Changes in release 1.3). The
picture ``f16_eco_cells.png`` shows the two cells, framed in red, on M1 to M3 of the final GDS.

Not done or open
----------------

* ``nets_rerouted`` misses its goal, so release 1.3 is not signed off (row in ``signoff/pending``).
  Routing the touched nets in a scratch session with every other net held as a special net is the
  next attempt; it has not been tried.
* ``signoff run --release`` on the ECO level was started on this build after make signoff ended.
  It ran from 09:00 to 09:37 and gave SIGNOFF FAIL: 29 passed (record among them, against the rows
  just written), and goals failed on nets_rerouted (25, at most 14). The release run does not accept
  a pending row.
* The hand-off hold of ``scan_en`` stays under the 5 ps aim. Raising it needs delay cells on the
  scan-enable net of ``anc_drop_count[49]``, which the ECO's goals on added cells do not allow, and
  sign-off holds ``scan_en`` constant, so it does not time the path.
