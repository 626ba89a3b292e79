e7: release 1.3 ECO on a copy of run f15's build
=================================================

Run e7 tried the release 1.3 ECO (a write to an RO register answers SLVERR) step by step on a copy of
run f15's ``build/pd``, whose final database is release 1.2's (md5 ``4d08e2d1``). The steps were
the commands of ``make eco-ro-write-error`` at commit acd7834, typed one at a time, and then the
ECO level's sign-off run, the hand-off views and the own checks. It decided the RTL patch's final
form and showed that the ECO's detailed route must not overlap another large session.

Patch plan
----------

The first RTL patch wrote the new decode as a ``case`` table. Synthesis made it a ROM and folded
the address register into its read port, so the patched netlist held a new register ``_69725_``
with no counterpart in release 1.2, loaded with a decode of the next write address. A functional
ECO without a new register could not have matched it register by register. The patch was then
written as a set membership (``inside``), and the netlist kept release 1.2's registers.

``eco/ro_write_error/find_patch.py`` read the fan-in cone of ``cfg_bresp[1]`` in release 1.2's
final database (43 nets) and in the patched netlist (29 nets), and took every value of their 18
leaf registers and ports::

   leaves: 18, points: 262144, points where release 1.2 differs: 136
   12 patches found; chosen: [('NAND3x1_ASAP7_75t_R', {'A': '_37871_[1]', 'B': '_37872_[0]', 'C': '_37873_[0]'}),
                              ('AND3x1_ASAP7_75t_R', {'A': '_37418_', 'B': '_05202_', 'C': 'first'})]
   points where the patched database differs from the patched RTL's netlist: 0

The 136 points are the 17 RO words with a write going ahead, times the eight values of the other
leaves that leave the response to the decode. Six nets of the cone can take an AND with a mask of
the address bits; the chosen one, ``_37418_``, is release 1.2's decode of a mapped low word and
has one load, pin B1 of the AOI221 ``_69808_`` that forms the register's next state. No single cell
of the flow's RVT set gives the mask (the one-cell form, AOI31, exists only as a fractional drive,
which synthesis bars), so the patch has two cells.

Edit and route
--------------

::

   eco_ro_write_error_1     NAND3x1_ASAP7_75t_R    at  142.182   24.300,  0.30 um from its pins' mean, 3 fill cells out
   eco_ro_write_error_2     AND3x1_ASAP7_75t_R     at  144.720   24.570,  0.34 um from its pins' mean, 2 fill cells out
   ECO: applied: 2 cells of the patch plan, 1 pin reconnected, 7 nets touched (detailed route of the touched nets, route 1, wires of 56267 nets kept)
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 06:20:04, elapsed time = 00:32:22, memory = 24503.04 (MB), peak = 28697.10 (MB)

The incremental global route had already dropped the wires of the seven touched nets, so the route
step removed none and kept the wires of all 56,267 others. The finish stage put 5 filler cells into
the free sites left beside the two cells. The timing check of the touched nets on the ECO's
extraction found no miss:

.. list-table::
   :header-rows: 1

   * - Mode
     - SS setup
     - SS hold
     - FF setup
     - FF hold
     - Slew, capacitance
   * - func
     - +1,176.4
     - +65.4
     - +1,446.0
     - +32.7
     - 0, 0
   * - shift
     - +4,301.9
     - +65.4
     - +4,571.6
     - +29.5
     - 0, 0

The worst hold through the touched nets is on an SI pin, since the QN nets of ``write_word[3]``,
``[2]`` and ``[0]`` also feed the next flops of their scan chains.

Checks
------

The ECO level's sign-off run on e7's build (``-j 2``) gave SIGNOFF FAIL with 28 passed: goals
failed on ``nets_rerouted`` (25 against 14, the miss that ``signoff/pending`` now lists), and
record had no row yet for the ECO level. The frozen table passed with 0 changes, cells_added was 2
and cells_moved 0. Equiv passed against the netlist of the set-membership patch.

The own checks on the ECO's database passed: SLVT 5.13% of the cells, utilization 55.85%, shift
hold at FF +8.7 ps on every chain, every clock limit in both modes at SS (clk_core 234.8 to 293.8
ps, skew 58.9 ps, spread 37.1 ps, macro leads 31.7 to 38.3 ps), hold buffers 7.76% (6,249, the same
as release 1.2), the constraint and supply check, and the scan shift of all 20 chains in 651
cycles. The four-state reset run of the patched RTL failed to compile::

   build/eco_ro_write_error/src/rtl/cfg_regs.sv:193: sorry: "inside" expressions not supported yet.
   xreset: FAIL, compile error

Commit 1768d04 wrote the decode as equality comparisons. The reset run then passed, the bench
passed all twelve runs, and the patch finder gave the same two cells on the same nets from the new
netlist, so the ECO's database does not depend on the form of the decode.

The views of release 1.3 were built from e7's database (``make handoff-views PD=...``). The abstract
equals release 1.2's byte for byte, and no arc of the timing models moved by more than 0.46 ps
(``pass_out[243]`` at SS, which the ECO did not touch; the extraction of the whole design after the
route differs slightly). The hand-off hold of ``scan_en`` into the SE pins at FF is +4.12 ps,
against +4.05 in release 1.2, and stays under the 5 ps aim.

What went wrong
---------------

* While the sign-off run of e7 ran beside run f16's first detailed route, the kernel killed one of
  its OpenROAD sessions (25.4 GB) for lack of memory. That session had the lowest priority, so run
  f16 went on.
* The dev copy's ``5_place_chains.txt`` was missing at first, and the hold-buffer report of the
  views stopped on it; make's ECO stage copies it.
* The sign-off run judged the netlist of the set-membership patch in equiv. The netlist was
  rewritten from the comparison form while the run was in its simulation checks, so gatesim may
  have read either. Run f16 judges the final patch.
