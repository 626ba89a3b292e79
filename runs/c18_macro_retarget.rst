c18: macro branches set again after the late padding, and the ECO's macro lead step
==================================================================================

Run c16 (record :doc:`c11_macro_feeders`) was the first tree whose clk_core register spread on the
global-route estimate came within the specification's 40 ps (Clock plan): 33.8 ps. Its macro clock
pins led their domain's register mean by 26.8 to 52.6 ps, against 30 to 40, because the late leaf
padding ran after the macro targets were taken and moved the clk_core register mean 13 ps later.
Run c18 adds one step to c16's tree stage, and a new step of the post-route ECO sets each lead on the
routed parasitics.

Tree stage: macro branches set again
------------------------------------

After the late leaf padding, each domain's register mean is measured again and every macro pin gets a
new target, the mean less a fixed lead. Each round, a pin more than 4 ps early gets one BUFx12f in
front of it, and a pin more than 4 ps late loses one of its pads; the arrivals are measured again
and a change that leaves the pin further from its target comes out. Six rounds at most.

c18 ran ``tools/tree_eval.sh``'s sequence (the four tree steps, the clock check at SS and FF in both
modes, global route with its repair, and the clock check on the global-route estimate) on run f8's
placed database (checksum 7a5dfdae), with a lead of 27 ps in the stage's time. The step made 35
changes and left every pin within 7.1 ps of its target in the stage's own time.

At the tree stage's clock check (SS, func, nominal delays, placement estimate) the clk_core register
mean was 280.4 ps, which is the stage's 294.4 ps divided by the late derate of 1.05: the registers
did not move after the tree step, and the derate lies on every clock cell and wire. 27 ps of the
stage's time is therefore 25.7 ps at the check, and the leads came out at 19.4 to 32.5 ps.

.. list-table:: c16 and c18 at SS, func (ps)
   :header-rows: 1

   * - Figure
     - c16 tree stage
     - c16 global route
     - c18 tree stage
     - c18 global route
   * - clk_core register spread
     - 32.1
     - 33.8
     - 32.1
     - 38.2
   * - clk_core skew, latest sink
     - 68.1, 300.5
     - 71.8, 310.5
     - 52.6, 300.5
     - 59.3, 314.1
   * - clk_core macro leads
     - 32.9 to 47.9
     - 26.8 to 52.6
     - 19.4 to 32.5
     - 13.3 to 36.6
   * - clk_hdmi spread, write clock leads
     - 14.1; 36.6, 37.7
     - 15.7; 39.5, 40.3
     - 14.1; 22.3, 23.4
     - 16.6; 25.2, 26.1
   * - clk_sdi spread, read clock leads
     - 16.0; 25.6 to 34.7
     - 18.1; 29.0 to 40.1
     - 16.0; 20.3 to 31.6
     - 18.0; 16.2 to 34.2
   * - clk_pass spread
     - 14.5
     - 17.3
     - 14.5
     - 18.4
   * - Setup, tree stage and global route
     - +3.6
     - +11.9
     - +3.8
     - +23.8
   * - Hold at FF, global route (both corners loaded)
     - not recorded
     - +10.0
     - not recorded
     - -3.9 (1 endpoint)
   * - Hold buffers after the tree stage
     - 5.77%
     -
     - 6.83%
     -

The register trees of c16 and c18 are the same up to this step, and the same at the tree stage's
check; on the global-route estimate c18's clk_core spread is 4.4 ps wider, which is the estimate's
own variation between two routings of nearly the same placement, not a change of the tree. From the
check to the estimate, most leads grew by 2.6 to 6 ps, as in c16, but the output FIFO write clocks
of links 0 and 2 fell by 12.4 and 10.0 ps (link 2's is fed by a chain from
``clknet_2_3_0_clk_core``, link 0's hangs on its tap); the cause was not traced. The macro lead is now 32 ps of the
stage's time (commit 48b8795), which aims at about 30.5 ps at the check and 35 ps after routing.

ECO: the macro lead step
------------------------

``flow/eco_macro.tcl`` (branch ``tree-feeders``, commit 79a8a39) runs first in the post-route ECO. It reads the routed database and its SPEF
with SS alone and the func constraints, without derate, as the clock check does, and for each macro
pin whose lead lies outside 31.5 to 38.5 ps it tries every size from BUFx2 to BUFx16f on each buffer
that serves that branch alone (the branch buffer, its pads and a feeder chain, up to the first
buffer whose input net has other loads). The one resize that brings the pin's lead nearest 35 ps is kept,
up to two per pin, and a second pass measures the register means again, since larger inputs load
the taps. A stage keeps the slew at its loads under 50 ps, or under its slew before the change where
that was higher. Only masters change, so every net keeps its extracted parasitics; the repair step
legalises the resized cells with its own.

Trial on run f10's routed database (``8_route.odb`` and ``8_route.spef``, 1 minute 31 seconds); five
of the 28 pin lines of ``9_eco_macro.txt``, master names shortened, and its summary:

.. code-block:: text

   u_input_fifo.u_low.u_macro/wclk                 clk_hdmi stages 2 lead    9.5 ->   33.8  clkpad_213 BUFx4 -> BUFx12f
   u_input_fifo.u_high.u_macro/wclk                clk_hdmi stages 2 lead    7.5 ->   31.7  clkpad_212 BUFx4 -> BUFx12f
   g_link\[0\].u_output_fifo.u_memory.u_macro/wclk clk_core stages 1 lead   22.8 ->   35.8  clkmacro_3 BUFx8 -> BUFx12f
   u_anc_formatter.g_queue\[1\].u_queue.u_macro/clk clk_core stages 1 lead  -6.7 ->    6.1  clkmacro_17 BUFx8 -> BUFx12f
   g_link\[1\].u_output_fifo.u_memory.u_macro/rclk clk_sdi  stages 1 lead  -31.5 ->  -19.7  clkmacro_23 BUFx8 -> BUFx12f
   clk_core register mean 261.6 ps (before 260.9), leads 6.5 to 40.7 ps
   clk_hdmi register mean 198.2 ps (before 198.2), leads 31.7 to 33.8 ps
   clk_sdi  register mean 219.5 ps (before 218.0), leads -18.3 to 2.0 ps
   resized: 16 buffers

A resize moves a pin by up to about 13 ps, so on run f10's tree it brings the input FIFO write
clocks and four clk_core branches into the window and leaves the ancillary queues and the SDI read
clocks short. The repair step then placed 435 cells on that database, 16 of them the resized
buffers. The trial was not routed. The ancillary queue 3 pin stayed at 40.0 ps (40.7 after the
means moved): no size of its one stage came 0.5 ps nearer within the slew limit.

Not run or not checked: c18 was not routed in detail; FF and shift were read at the tree stage only.
The macro step's trial on run f10 was not routed, and its leads rest on the routed SPEF with the
resized cells' new pin capacitances. Run f11 (commit 48b8795, record :doc:`f11_tree_run`) is the first full
run with both steps.
