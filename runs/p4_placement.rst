p4: placement after the reset copies and the registered miss
============================================================

The RTL of commit 219d7a6 gives each large clk_core unit a registered copy of its reset and
registers the links' combined miss in every framer, the two path families that limited run p3. The
flow was run again from synthesis (``make place``):

.. list-table::
   :header-rows: 1

   * - Clock
     - p3 WNS (ps)
     - p4 WNS (ps)
   * - clk_core
     - +29.4
     - +39.1
   * - clk_cfg
     - +342.3
     - +374.6
   * - clk_hdmi
     - +615.9
     - +626.7
   * - clk_sdi
     - +780.7
     - +808.1
   * - clk_pass
     - +141.3
     - +160.2

Synthesis gave 43,229 cells and 10,960 flops (8.4% SLVT), and 45,635 cells are placed
(``Design area 26475 um^2 54% utilization``). The paths from the output FIFOs' reset into the video
stores moved from +29.4 to +127 ps and the core reset into the read arbitration from +49.8 to
+115 ps. The worst clk_core endpoint is now a ``scan_in`` port into a chain's first flop, and the
worst register path runs from the ancillary formatter's packet data to a framer's queue counter
across the die (+49.9 ps), the next candidate for a pipeline stage. The clock trees of run c1 were
built on this database.
