c11 to c17: macro branch feeders, far sinks and the clk_core spread
===================================================================

Release 1.0 (run f8) left twelve macro clock pins short of the 30 to 40 ps lead that the
specification (Clock plan) asks for, and two register spreads over 40 ps at SS: clk_core 61.9 ps and
clk_hdmi 42.4 ps. Runs c11 to c14 rebuilt the trees of run f8's placed database (the same
``5_place.odb`` as run f10, checksum 7a5dfdae) with changes to the tree stage, and were judged with
``flow/check_clocks.tcl`` at SS on the tree database. c14 was also taken through global route and
judged again on the global-route estimate. c15 to c17 then shortened the long upper-tree nets. The
changes are on branch ``tree-feeders`` (28a7d41 for c14, e6a6e2a for c16), not on main, because none
has been routed in detail yet.

Macro branches
--------------

At run f8's tree stage the late branches were:

.. code-block:: text

   Macro branch u_anc_formatter.g_queue\[0\].u_queue.u_macro/clk  clk_core tap clknet_leaf_7_clk_core   arrival  295.7 target  242.8
   Macro branch g_link\[1\].u_output_fifo.u_memory.u_macro/rclk   clk_sdi  tap clknet_1_1_0_clk_sdi    arrival  277.3 target  216.1

Their taps were leaf nets, or nets whose wire ran to the macro unbuffered, and the nets above them
span the die, so the existing climb to an earlier local net stopped. The change feeds such a branch
from an earlier net of its tree (through buffers only, never through a gate) by a chain of its own: a
BUFx12f beside that net's driver, then one every 40 um towards the pin. Nets are tried from the tap
upwards until the pin arrives within 10 ps of its target. Early pins are then padded one buffer a
round, measured each round, and a buffer that overshoots by more than it gained comes out again.

* c11: the first version read arrivals after other trials had changed nets without re-estimating
  them, so three late branches were never fed, and padding by a fixed 16 ps a buffer left the fed
  SDI read clocks 36 to 40 ps late (a BUFx4 on a macro clock pin took 20 to 48 ps).
* c12: arrivals re-estimated before each branch, padding measured. Eight branches fed with 21
  buffers. The input FIFO write clocks lost run f8's pad, which now counted as an overshoot, and led
  by 47.5 and 48.6 ps, and with the far sinks below clk_hdmi's skew came to 91.5 ps (fail).
* c13: c12 with far sinks moved (next section).
* c14: c13 with BUFx12f pads, about half the delay of a BUFx4 there.

Far sinks
---------

Five clk_hdmi registers (the input FIFO write pointer and its reset synchronizer) sat about 60 um
from their leaf buffer, and the far-sink step gave each a BUFx16f of its own. That made them 33 ps
later than the other 548 registers (256.6 to 257.8 ps against 211.1 to 224.2 ps). In c13 an ungated
far register moves to the ungated leaf net of its domain whose buffer is nearest, here 2.2 to 8.5 um
away, and gets a buffer only if none is within 50 um.

Results
-------

.. list-table:: Tree stage at SS, func, placement estimate (ps)
   :header-rows: 1

   * - Figure
     - f8 tree
     - c12
     - c13
     - c14
   * - clk_core register spread
     - 33.8
     - 36.2
     - 36.2
     - 36.2
   * - clk_core skew (registers and macros)
     - 58.6
     - 65.0
     - 65.0
     - 60.3
   * - clk_core macro leads
     - -15.5 to 39.9
     - 25.2 to 44.6
     - 25.2 to 44.6
     - 25.2 to 39.9
   * - clk_hdmi spread, write clock leads
     - 46.7; 12.8, 14.0
     - 46.7; 47.5, 48.6
     - 14.0; 47.1, 48.2
     - 14.0; 36.5, 37.7
   * - clk_sdi read clock leads
     - -28.1 to -10.0
     - 22.9 to 38.6
     - 22.9 to 38.6
     - 25.7 to 35.4
   * - Setup after the tree stage
     - +4.7
     - +0.5
     - +0.5
     - +0.5
   * - Hold buffers
     - 6.76%
     - 6.73%
     - 6.73%
     - 6.76%

The setup figure of c12 to c14 is one path, ``packet_data[7]`` to
``g_link[3].u_link_framer.queue_reads_left[3]``, where the tree stage's hold repair put an HB4 (109 ps)
after the launching register for a scan input that shares its net. The final repair of the stage
mends only negative slack, so +0.5 ps stood. Global route with its repair then gave c14 +7.1 ps of
setup (run f8: +5.9), 0 overflow, and FF hold -11.1 ps on 2 endpoints with both corners loaded (run
f8: -8.2 ps on 2).

On the global-route estimate (``estimate_parasitics -global_routing``, the same check at SS):

.. list-table:: Global-route estimate at SS, func (ps)
   :header-rows: 1

   * - Figure
     - f8
     - c14
   * - clk_core latest register, skew
     - 316.5, 81.3
     - 325.8, 89.5
   * - clk_core register spread
     - 62.0
     - 65.6
   * - Macro leads, all domains
     - -29.6 to 42.6
     - 17.2 to 44.5
   * - clk_hdmi spread
     - 54.6
     - 16.0

Run f8 routed came out 20.3 ps earlier at the latest register and 6.8 ps lower in skew than its
global-route estimate. By the same difference c14 routed would have about 83 ps of skew, over the
80 ps limit. The latest register's path is the same in both, and c14 is 9.3 ps later on it: 3.1 ps
through the port buffer, trunk and first tree buffer, which now also drive the feeders of the three
ancillary queues, and 4.5 ps on the wire into ``clkbuf_3_7__f_clk_core``. This is why the change
stays off main until the long upper-tree nets below are shortened.

Where the clk_core spread grows
-------------------------------

The tree of run f8 is the same at the tree stage and after routing (cells, places and connections),
and the placement estimate on the final database gives the tree stage's 33.8 ps again, so the growth
to 61.9 ps comes from the parasitics alone. Per register, routed minus estimated arrival has a mean of
-5.6 ps and a standard deviation of 6.2 ps, and late registers got later. Both ends of the routed
spread are in the north band: the earliest under ``clknet_3_3_0_clk_core_regs`` (253.5 to 236.2 ps),
the latest under the link 3 framer gates (283.0 to 294.4 ps).

* 25 non-leaf clock nets span more than 80 um (up to 173 um), and every register path crosses two
  to four. Per load their wire-delay error has a standard deviation of 1.9 to 3.9 ps, against 0.42 ps
  on nets under 40 um, because the router's topology differs from the estimate's Steiner tree (routed
  length 1.1 to 2.0 times the half-perimeter). Without their error the routed spread would be 42.5 ps.
* Clock wire over the macro row extracts at 0.114 fF/um and elsewhere at 0.154, against 0.172
  estimated, so registers north of the row come out 7.9 ps earlier on average and those south of it
  3.3 ps.
* Leaf nets route mostly on M2 and M3 and are estimated with the signal RC: about 1.5 ps.

No uniform wire model fixes it: calibrated RC made the error larger, and the global-route estimate
gets the spread right (62.2 ps) with an error of 4.9 ps per register. The change that the data
supports is a limit of about 80 um on every non-leaf clock net, which by the same data would give
43 to 46 ps routed, at a cost of a few buffers on each path.

Shorter upper-tree nets
-----------------------

c15 to c17 start from c14 and were run the same way, through global route.

* c15 split every non-leaf clk_core net over 80 um into groups within 40 um, each with a buffer at
  its median, and chained buffers every 40 um towards far groups. 19 nets took 57 buffers, but the
  chains added stages unevenly and zig-zagged across the macro row, and the latest register came to
  372.3 ps at the tree stage (limit 350).
* c16 splits only nets with three or more loads over 80 um, each group with exactly one buffer (13
  nets, 56 buffers), and adds a padding pass just before the tree cells are fixed, for every leaf a
  half buffer or more under the 95th percentile (211 leaves). Most leaves become early in the steps
  after balancing (macro branches, feeders, far sinks), so this late pass is the one that works.
  The macro targets are set before it, so the macro leads grew to 52.6 ps, and it took clk_pass's
  spread from 12.2 to 17.3 ps.
* c17 left the nets that feed clock gates unsplit and padded clk_core only, right after balancing.
  Only 18 leaves were early at that point, and the spread came to 49.7 ps.

.. list-table:: c14 to c17 on the global-route estimate at SS, func (ps)
   :header-rows: 1

   * - Figure
     - c14
     - c15
     - c16
     - c17
   * - clk_core register spread
     - 65.6
     - 53.7
     - 33.8
     - 49.7
   * - clk_core skew, latest sink
     - 89.5, 325.8
     - 75.3, 397.9
     - 71.8, 310.5
     - 75.5, 316.8
   * - Macro leads, all domains
     - 17.2 to 44.5
     - 18.7 to 43.4
     - 26.8 to 52.6
     - 18.0 to 43.8
   * - clk_pass spread
     - 12.2
     - 11.9
     - 17.3
     - 12.5
   * - Setup after the tree stage, after global route
     - +0.5, +7.1
     - +1.7, +12.9
     - +3.6, +11.9
     - +1.3, +4.8
   * - Hold buffers after the tree stage
     - 6.76%
     - 7.55%
     - 5.77%
     - 6.53%

Every run had 0 overflow. c16 is the first tree whose clk_core spread on the global-route estimate
is within 40 ps. Its next step is c17's exclusion of the gate-feeding nets with c16's late padding
limited to clk_core, and the macro targets set after that padding.

Not run or not checked: none of c11 to c17 was routed in detail, so the routed figures rest on run
f8's difference between the global-route estimate and the extraction. FF and shift were read at the
tree stage only. The spread analysis covers clk_core at SS in func mode without derate and leaves the
macro pins out.
