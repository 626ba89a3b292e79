f19: make signoff of release 1.4 with the delay cell step
=========================================================

Run f19 is ``make signoff RUN_NAME=f19 SIGNOFF_FLAGS=--record`` of commit b235100, started at 05:31
in run f18's clone and build folder, with a copy of the locked limits beside the clone. Commit
b235100 changes only the post-route ECO against run f18's commit (a delay cell step ahead of the
clock steps, and a third round of macro branch resizes with a 60 ps slew limit), so every stage up
to detailed route kept its content stamp and was reused from run f18's build; the ECO and all later
stages ran again.

ECO
---

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - Delay cells
     - 133 s
     - one cell, ``hold11772`` HB4xp67 to HB3xp67 on the path to
       ``g_link[3].u_link_framer.read_word[20]``: setup at SS 5.2 to 33.5 ps, hold through it
       32.3 to 23.8 ps
   * - Register leaves
     - 974 s
     - 95 cells; clk_core registers 278.7 to 314.6 ps, spread 35.9 ps (34.2 nominal; run f18 44.7)
   * - Macro branches
     - 91 s
     - 22 buffers resized and 2 pads taken out; clk_core leads 30.3 to 36.3 ps. Ancillary queue 0
       went from 57.3 to 33.1 ps (``clkpad_644`` to BUFx4, 54.9 ps of slew at the pin)
   * - Repair, shift
     - 239 s, 60 s
     - 585 new or resized cells; setup +18.1 ps at SS before repair; the shift step was not
       needed
   * - Route (14 threads)
     - 43 + 43 + 50 min
     - routes 1 and 2 stopped with DRT-1231 on the same pins as in run f18
       (``u_pass_through.stage_2[54]$_DFF_P_/SI``, then ``u_pass_through.stage_1[132]$_DFF_P_/SE``);
       route 3 ended with 0 violations. The ECO's own summary, both corners in one session with the
       flow constraints: setup +7.7 ps at SS, hold -5.3 ps at FF on one endpoint

Sign-off
--------

``make signoff`` ended at 09:28 with exit status 2. The sign-off command gave **SIGNOFF FAIL** on
one item; 27 passed, lock among them, and frozen, antenna, rebuilt, levels, faults and record do not
apply::

   slack setup/func/SS -0.00538 ns (at least 0), scan_in[0] to u_input_fifo.buffer_1[104]$_DFFE_PP_/SI; 1 of 24337 endpoints miss, by 0.00538 ns in all

Every own check passed, the clock check among them for the first time on release 1.4: at SS in func
the clk_core registers span 265.2 to 300.9 ps (spread 35.7 ps, limit 40) and the 22 macro pins lead
the register mean by 30.6 to 36.6 ps (limits 30 and 40). Shift-mode hold is +7.5 ps at worst over the
20 chains, hold buffers are 7.03% of the area, SLVT 5.35% of the cells and utilization 55.85%.
Sign-off's other figures: hold +13.5 ps at SS, +11.7 ps at TT and +7.5 ps at FF (func), setup
+135.7 ps at TT and +195.2 ps at FF, 148.2 mW on the workload, IR drop 2.14% (15.0 mV), 0 DRC and
0 router violations.

The failing path runs from the port through three HB4xp67 cells of hold repair to the scan input of
an input FIFO register. Its input delay counts from the clk_core register whose clock arrival is
nearest the mean. Timed again at SS alone on the final database (a probe session outside the flow),
the path gave -5.38 ps with the sign-off parasitics and with the flow's own ``9_eco.spef`` alike, and
with the kit's Liberty files as well as sign-off's copies. Read with the constraints ahead of the
parasitics, as every flow stage reads them, the same session gave +7.7 ps, the ECO's figure. The
constraints pick that register when they are read: before the parasitics the pick rests on
timing without wires, and sign-off, which reads the parasitics first, picks a register whose clock
arrives 13 ps later (296.4 ps). Hold slack on the same path was +83.8 ps at FF in func and +64.9 ps
in shift.

Outcome: a trim stage after the ECO that times as sign-off does, one corner per session with the
parasitics read ahead of the constraints (commit 721ec37, record ``f20_release_1_4.rst``). The flow
stages up to the ECO still read the constraints first; changing them would rerun the ECO and its
routes.
