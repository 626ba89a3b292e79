t12: the ECO's leaf and macro steps again, on run f11's routed database
=======================================================================

Trial t12 ran the ECO's leaf, macro, repair and shift steps (``ECO_STEP=leaves``, ``macro``,
``repair``, ``shift``) of branch ``tree-feeders`` on a copy of run f11's routed database and its
extracted SPEF (``8_route.odb``, ``8_route.spef``), outside ``make``, on four cores. It did not route:
the ECO's detailed route needs about 27 GB, as does the first detailed route of the clean run that
was started from its result (run f13), and the two do not fit in this machine's 47 GB together.

Why: run f11's second start (record :doc:`f11_tree_run`) left clk_core's register spread at 40.9 ps
(nominal) on the routed parasitics and four macro pins at 21.9 to 28.4 ps of lead. Both were traced
on that database before any change.

What was traced
---------------

* The spread. After the leaf step, the latest clk_core registers were the 16 under ``clkgate_102``,
  at 313.9 to 315.8 ps (derated), 7 ps over the step's window (273.2 to 308.9 ps). The gate sits at
  x = 112 um and its leaf buffer ``clkbuf_leaf_21_clk_core`` at x = 198 um, 86 um of wire through
  ``clksplit_13``. The step had tried the gate and the two cells above it, and the best of those was
  already in. The third cell above, ``clksplit_56`` (BUFx16f), hangs on a 106 um net of
  ``clkbuf_3_4__f_clk_core``; a BUFx12f there, with less input load on that net, took the 16
  registers to 309.5 to 311.4 ps and the domain's spread to 39.4 ps derated. Larger sizes of any of
  the four cells made them later.
* The macro pins. Each of the four short pins sits behind a stack of pads placed side by side, with
  input and output nets of 0.3 to 2.8 um: the link 1 SDI read clock behind five BUFx12f pads of
  about 13.5 ps each, the others behind two. Routing made these branches 8 to 15 ps later than the
  tree stage's estimate, and a resize moves a pin by about 10 ps at most, so the step needed one pad
  fewer.

The changes (branch commit b24f1db)
-----------------------------------

* The leaf step also tries the third tree cell above a leaf (three levels above the leaf's driver
  rather than two).
* The macro step, for a pin still under 31.5 ps after its resizes, takes out at most two pads of its
  branch. A pad qualifies where it is a ``clkpad`` buffer whose input net feeds it alone and whose
  input and output nets span at most 3 um. The pad whose stage delay brings the pin's lead nearest
  35 ps, without passing 45 ps, goes, and two more rounds of resizes follow. Where the pin then ends no
  nearer the aim, the pad and the branch's sizes are put back. The step measures with the pad taken
  out of the timer's netlist and writes the database with the pad still in, with the list of pads
  in ``9_eco_macro_bypass.txt``.
* The repair step takes the listed pads out inside its incremental global route: each pad's load
  moves to the pad's input net, and the pad and its output net are deleted.
* Both steps take the leaves and the pins in name order. Their arrays are keyed by object handles,
  whose order changes from one session to the next; that was the cause of the macro step's
  unrepeatable order in run f11.
* The macro step's closing lines give each domain's register spread.

Results
-------

Leaf step (8.6 minutes), 46 resizes:

.. code-block:: text

   clk_core registers 266.7 to 326.5 ps, spread 59.8; 1st and 99th percentiles 271.1 and 311.0; window 273.2 to 308.9 ps
     pass 1 clksplit_56                  level 3 above the leaf,   91 registers 293.7 to 315.8 -> 289.3 to 311.4 ps, setup 100.1 -> 96.2 ps, BUFx16f_ASAP7_75t_SL -> BUFx12f_ASAP7_75t_SL; outside 130.8 -> 60.9 ps
     pass 1 clkbuf_3_7__f_clk_core       level 3 above the leaf,  805 registers 291.6 to 312.3 -> 289.4 to 310.1 ps, setup 102.5 -> 104.7 ps, BUFx16f_ASAP7_75t_SL -> BUFx12f_ASAP7_75t_SL; outside 60.9 -> 29.4 ps
   clk_core after: registers 273.1 to 311.4 ps, spread 38.3 (36.5 nominal)
   resized: 46 cells

Macro step (about 1.5 minutes), 20 resizes and six pads:

.. code-block:: text

   u_anc_formatter.g_queue\[3\].u_queue.u_macro/clk   clk_core stages 3 lead 19.8 -> 34.3
   u_input_fifo.u_low.u_macro/wclk                    clk_hdmi stages 2 lead 20.1 -> 34.9
   g_link\[1\].u_output_fifo.u_memory.u_macro/rclk    clk_sdi  stages 6 lead 14.7 -> 35.7
   clk_core register mean 274.1 ps (before 274.0), spread 36.5 ps, leads 31.0 to 37.4 ps
   clk_hdmi register mean 199.4 ps (before 199.1), spread 17.2 ps, leads 32.1 to 35.1 ps
   clk_sdi  register mean 224.9 ps (before 224.9), spread 22.6 ps, leads 34.7 to 35.7 ps
   resized: 20 buffers; taken out: 6 pads (clkpad_450, clkpad_459, clkpad_471, clkpad_215, clkpad_216, clkpad_217)

(Three pin lines shortened here; the step's report gives every pin, its stages and each change.)
Against run f11's second start, the macro step now brings all 28 pins into 30 to 40 ps on the
routed parasitics (f11: four at 21.9 to 28.4 ps). A second session of the macro step on the same
database gave the same changes, in the same order, and the same leads.

Repair step (3.3 minutes): 6 pads taken out, 18 slew buffers for 14 nets and one port, 467 hold
buffers, 551 new or resized cells legalised (66 of them the two steps' clock cells), and
``check_placement`` passed. The joined nets were routed again by the incremental global route: the
guides of ``clkmacro_7_clk`` now reach ``clkpad_191/A``, the pin that ``clkpad_450`` drove before.
The shift step added 3 cells (shift-mode hold at FF from -0.0 to +10.1 ps, on the step's own
session).

Not run: the ECO's detailed route, extraction, and the clock check on the routed result. The figures
above are on run f11's routed parasitics before the ECO's route, which routes every net again, so
the routed figures can differ. Run f13 (record :doc:`f13_release_run`) is the clean run of commit
b24f1db.
