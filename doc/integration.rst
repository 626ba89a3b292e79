LOESS-H2S integration notes
===========================

LOESS-H2S sits between the HDMI 2.1 receiver on its west side and four 12G-SDI serializers on its east
side, with the chip's AXI4-Lite master to the south and the frame synchronizer's DRAM write bus passing
from south to north. It is a line-buffer converter: it holds little more than one line per sub-image,
so the input and output rasters must keep exactly the same line rate. The requirements below follow
from that. Ports, registers and formats are in LOESS-H2S interface.

Input raster
------------

The source must send 7680 x 4320 at 60 Hz with a total of 8800 x 4500, offered as a detailed timing in
the receiver's EDID. At four pixels per clk_hdmi cycle a line is then 2,200 cycles (3.704 us), and two
input lines, which make one line of each sub-image, take 7.407 us. That is exactly one link line of
2,200 clk_sdi cycles.

The CTA-861 8K60 format (VIC 199) has the same 2,376 MHz pixel clock but a 9000 x 4400 total. Two of
its lines take 4,500 clk_hdmi cycles (7.576 us), so each link line would read 168 ns ahead of the
writer compared with the line before. The first active read of links 3 and 4 starts 0.89 us inside its
window (LOESS-H2S specification, section Start event and output phase), so links 3 and 4 would miss the
window after about five lines, go black and realign in every frame. No buffer of the required size can
absorb 168 ns per line. The block measures the raster and sets STATUS.raster_error and
IRQ_STATUS.raster when it differs from the H_TOTAL, H_ACTIVE, V_TOTAL and V_ACTIVE registers.

At P = 2 the input FIFO leaves room for about 150 packet words in the horizontal blanking of each
input line (about 18 packets). A receiver that sends more can lose beats, which DROP_COUNT then shows.

Clocks
------

clk_sdi must be frequency-locked to clk_hdmi / 2, so the SDI transmit PLL must take its reference from
the receiver's clock. The two clocks are asynchronous in phase only. The framers run freely after
their start, so any lasting frequency offset moves the read phase. At 10 ppm it moves by 167 ns per
frame, and the links would miss their window after about four frames.

clk_core (1.125 GHz) comes from the chip PLL, and clk_pass (1.0 GHz) from the frame synchronizer's
clock. ``pass_out`` repeats ``pass_in`` exactly three clk_pass cycles later and has no reset.

cfg_clk and the AXI master
--------------------------

clk_cfg is clk_core divided by 2 inside the block. It is forwarded on the output ``cfg_clk``, and the
chip's AXI master must run on ``cfg_clk``. The AXI port budgets (800 ps in and out, 0 ps minimum) count
from the mean arrival of clk_cfg at the block's registers. The chip must therefore balance its master's
clock tree so that the master's registers see ``cfg_clk`` at that same mean arrival, which needs the
port's latency below.

.. list-table::
   :header-rows: 1

   * - Quantity
     - SS
     - TT
     - FF
   * - ``cfg_clk`` port latency against the mean clk_cfg arrival at the block's registers
     - not yet measured
     - not yet measured
     - not yet measured

These figures come from the final layout and are entered here from its timing reports.

``cfg_clk`` stops low while ``rst_cfg_n`` is asserted and starts a few clk_core cycles after its
release.

Link format
-----------

Each link carries one sub-image of the two-sample interleave, line by line, as a 4400 x 2250 raster
with 3840 x 2160 active. Every 40-bit word is one pixel pair with the samples Cb, Y, Cr, Y, first in
time in the least significant bits, and every link has its own EAV, SAV, line numbers, CRCs and
payload ID.

The 12G-SDI standards further divide each link's image into four 1920 x 1080 sub-images. This block
does not do that division, because it would need about 942 line-buffer words per sub-image where the
required twelve banks give 768. The serializers and the receiving equipment must accept the link
format above. The payload ID bytes are programmable (PAYLOAD_ID) to describe it.

Reset sequencing
----------------

Every reset is asynchronous at its port and each can be applied alone at any time. Each must last at
least its minimum length with the clocks running, because the crossing synchronizers are cleared by
clocking:

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
   * - ``rst_hdmi_n``
     - 6 ns
   * - ``rst_core_n``
     - 11 ns
   * - ``rst_sdi_n``
     - 11 ns
   * - ``rst_cfg_n``
     - 11 ns

At power-up we suggest this order:

#. Start clk_core, clk_hdmi, clk_sdi and clk_pass.
#. Assert all four resets for at least 11 ns and release them in any order.
#. Wait for ``cfg_clk``, then program the raster registers, START_DELAY and PAYLOAD_ID if they differ
   from their reset values.
#. Enable the links with one write to CONTROL, so that they start on the same start event.

The links begin line 1 about START_DELAY clk_core cycles after the next input frame start. Until then
they send vertical-blanking lines, from about 25 ns after the CONTROL write. A link that is disabled
after it has sent words counts an underflow in every clk_sdi cycle, so its underflow interrupt should
be masked while it is disabled.

Scan
----

In test, ``scan_mode`` is held at 1. It switches clk_cfg to clk_core and bypasses the reset
synchronizers, so the reset ports act directly and must be held high during shift. One test clock at up
to 200 MHz drives ``clk_core``, ``clk_hdmi``, ``clk_sdi`` and ``clk_pass`` together, and ``cfg_clk``
then follows ``clk_core``. ``scan_en`` selects shift. There are 20 chains, on ``scan_in[19:0]`` and
``scan_out[19:0]``, each within one clock tree, and the scan insertion records which tree each chain
belongs to. In functional use ``scan_mode`` and ``scan_en`` must be tied to 0.
