p3: placement with the scan_en tree
===================================

Placement of the whole design at PIXELS_PER_BEAT = 2 (commit 1f2c0cd, ``make place``) meets setup
on every clock at SS with the flow SDC and ideal clocks.

.. list-table::
   :header-rows: 1

   * - Clock
     - WNS (ps)
     - TNS (ps)
   * - clk_core
     - +29.4
     - 0
   * - clk_cfg
     - +342.3
     - 0
   * - clk_hdmi
     - +615.9
     - 0
   * - clk_sdi
     - +780.7
     - 0
   * - clk_pass
     - +141.3
     - 0

Synthesis gave 42,946 cells and 10,945 flops (26.6% LVT, 65.0% RVT, 8.4% SLVT), and 45,763 cells
are placed. The report gives ``Design area 26502 um^2 54% utilization`` for cells and macros in the
280.9 x 175.5 um core, of which 19,229 um2 are the 22 macros. The floorplan check passes, and the
early sign-off run on this database passes lock, placement (taps), sdc, constrained and exceptions
in both modes.

Little margin is left on clk_core for the clock tree. The worst paths come from the output FIFOs'
clk_core reset synchronizer through the miss logic shared by the four framers into each framer's
video store, ten levels and a fanout of 22, with 29.4 ps to spare:

.. code-block:: text

   Startpoint: u_clock_reset.u_output_core_reset.stages[1]$_DFF_PN0_
   Endpoint: g_link[2].u_link_framer.video_store[139]$_DFFE_PP_
     7   26.1   64.4   50.9  551.8 ^ place5066/Y (BUFx5_ASAP7_75t_L)
    22   36.7  234.7  117.5  669.3 ^ place5063/Y (BUFx2_ASAP7_75t_L)
     1    1.4   32.2  119.2  788.5 ^ _58304_/Y (AO21x1_ASAP7_75t_R)
                             809.8   data arrival time
                              29.4   slack (MET)

The next family starts at the core reset synchronizer and passes the line buffers' read arbitration
(+31 to +36 ps). Both are taken out in the RTL by registering the combined miss term in each framer
and giving each large unit a registered local copy of its reset.
