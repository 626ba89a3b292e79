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
writer compared with the line before. The first active read of links 3 and 4 starts 0.88 us inside its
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
clock. The first table gives each tree's insertion delay from its clock port to every register and
macro clock pin, as our clock check measures it on the final layout of run f20 (release 1.4) with the
parasitics extracted after the ECO's route, at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C). Each
range and mean counts the registers and the macro clock pins together. clk_cfg counts from the
clk_core port. The same parasitics serve every corner (the hand-off SPEFs of the three corners differ only in
their header's date).
The TT figures come from the same check run once more at the typical corner on that database,
outside ``make signoff``.

.. list-table:: Clocks and insertion delay (ps), run f20
   :header-rows: 1
   :widths: 13 10 25 19 19 19

   * - Clock
     - Period
     - Source
     - SS
     - TT
     - FF
   * - clk_core
     - 888.889
     - port ``clk_core``, chip PLL
     - 245.9 to 300.9, mean 282.4
     - 194.7 to 243.7, mean 224.5
     - 167.8 to 214.7, mean 195.6
   * - clk_cfg
     - 1777.778
     - clk_core divided by 2 in the block, forwarded on ``cfg_clk``
     - 286.8 to 301.6, mean 295.2
     - 208.9 to 222.4, mean 216.4
     - 165.9 to 179.1, mean 173.1
   * - clk_hdmi
     - 1683.502
     - port ``clk_hdmi``, HDMI receiver
     - 171.9 to 213.2, mean 205.2
     - 138.0 to 173.5, mean 165.6
     - 120.4 to 153.7, mean 145.5
   * - clk_sdi
     - 3367.003
     - port ``clk_sdi``, SDI transmit PLL
     - 206.5 to 259.0, mean 241.4
     - 159.7 to 213.4, mean 194.0
     - 135.2 to 190.8, mean 170.2
   * - clk_pass
     - 1000
     - port ``clk_pass``, frame synchronizer
     - 168.7 to 179.0, mean 174.4
     - 132.2 to 145.5, mean 138.8
     - 113.9 to 129.3, mean 121.1
   * - clk_test (shift)
     - 5000
     - tester, on ports ``clk_core``, ``clk_hdmi``, ``clk_sdi`` and ``clk_pass``
     - as above, but clk_cfg 189.6 to 204.4, mean 198.0
     - as above, but clk_cfg 143.4 to 157.0, mean 151.0
     - as above, but clk_cfg 119.5 to 132.6, mean 126.7

In shift mode clk_cfg comes from the clk_core port through the scan bypass mux instead of the
divider, which is why its insertion is shorter there.

Every port budget of LOESS-H2S interface counts from the mean arrival of its clock at the block's
registers, so that mean is what the chip balances its own tree to. The sign-off command computes it
on its own extraction, midway between early and late arrival with the 5% derate, and the second
table gives its figures.

.. list-table:: Mean register arrival that the port budgets count from (ps), run f20
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - clk_core
     - 275.8
     - 219.6
     - 191.5
   * - clk_cfg (from the clk_core port)
     - 286.7
     - 210.5
     - 168.7
   * - clk_hdmi
     - 200.5
     - 162.0
     - 142.6
   * - clk_sdi
     - 235.8
     - 189.9
     - 166.9
   * - clk_pass
     - 169.3
     - 135.0
     - 117.9
   * - clk_test (shift, all five trees)
     - 255.7
     - 203.4
     - 177.2

The means are those of the sign-off command's port skew check in run f20.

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
   * - ``cfg_clk`` latency at the port buffer's output, from the clk_core port
     - 267.8
     - 189.9
     - 146.4
   * - The same against the mean clk_cfg arrival at the block's registers
     - -27.4
     - -26.5
     - -26.8

These figures come from run f20's final layout and extraction, read by ``make check-clocks`` at the
output pin of the buffer that drives ``cfg_clk`` (the wire from there to the pin is not included),
against the register mean of the same check, at nominal delay without the OCV derate. The port
leads the register mean by about 27 ps at every corner, so the master's own tree may add that much
insertion before its registers see the edge at the block's mean.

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

Every reset is asynchronous and active low at its port, and each can be applied alone at any time.
Inside the block each one clears ``reset_sync`` wrappers, two flops that clear at once and release on
the second edge of their own clock, and every crossing takes the resets of both its sides. The path
from a reset port to those flops is bounded at 2.0 ns, and there is no hold relation to any clock of
the chip. A reset must last at least its minimum length with the clocks running, because the
crossing synchronizers have no reset of their own and are cleared only by three edges of the slowest
clock that the reset reaches:

.. list-table::
   :header-rows: 1
   :widths: 14 50 18 18

   * - Reset
     - Synchronized into
     - Slowest clock reached
     - Minimum length
   * - ``rst_hdmi_n``
     - clk_hdmi, clk_core (input FIFO), clk_cfg (hdmi snapshot)
     - clk_cfg, 1.778 ns
     - 6 ns
   * - ``rst_core_n``
     - clk_core, clk_hdmi (input FIFO), clk_sdi (output FIFOs)
     - clk_sdi, 3.367 ns
     - 11 ns
   * - ``rst_sdi_n``
     - clk_sdi, clk_core (output FIFOs), clk_cfg (sdi snapshot)
     - clk_sdi, 3.367 ns
     - 11 ns
   * - ``rst_cfg_n``
     - clk_core (divider), clk_cfg, clk_hdmi and clk_sdi (snapshots)
     - clk_sdi, 3.367 ns
     - 11 ns

After a release each domain leaves reset on the second edge of its own clock, and the clk_core units
with large reset trees one edge later. When ``rst_cfg_n`` rises, the divider starts two clk_core edges
later, and the cfg registers leave reset on the second clk_cfg edge. The AXI ready and valid outputs
and ``cfg_irq`` stay low until then, so the master needs no count of its own and simply waits for a
ready. No port takes a transfer while the logic behind it is in reset. The HDMI input drops and
counts beats, and the SDI ports send the idle word.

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

Pass-through bus
----------------

``pass_out`` repeats ``pass_in`` exactly three clk_pass cycles later. The bus goes through three
register stages (``pass_through``) with no reset and no other logic, so the frame synchronizer and its
downstream neighbour can count cycles from the first clock. ``pass_out`` is unknown for the first three
clk_pass cycles after power-up. Stage 1 sits by the south pins, stage 2 at the top of the south band
and stage 3 by the north pins. The bus crosses the line-buffer row over the back-to-back macros at
the die's centre, and both ends take about 13.8 um of edge at x 134.7 to 148.5 um, bit 0 westmost
(see Pins below).

The budgets count from the mean clk_pass arrival at the block's registers (see Clocks). Inputs are
assumed to be driven by ``BUFx4_ASAP7_75t_R``, and outputs to see 10 fF.

.. list-table::
   :header-rows: 1

   * - Port
     - Max
     - Min
   * - ``pass_in``
     - input delay 500 ps
     - input delay 30 ps
   * - ``pass_out``
     - output delay 500 ps
     - output delay -30 ps (30 ps hold at the downstream register)

In shift mode the 864 pass-through registers form scan chains 18 and 19, and the bus ports take the
shift budget of every timed port (see Scan below).

Scan
----

In test, ``scan_mode`` is held at 1. It switches clk_cfg to clk_core and bypasses the reset
synchronizers, so the reset ports act directly. ``scan_en`` selects shift. There are 20 chains, on
``scan_in[19:0]`` and ``scan_out[19:0]``, each within one clock tree, so no chain needs a lockup latch.
In functional use ``scan_mode`` and ``scan_en`` must be tied to 0, ``scan_in`` can be tied to 0 and
``scan_out`` left open.

While the chains shift, the tester or the chip's test controller must hold:

* ``scan_mode`` and ``scan_en`` at 1,
* ``rst_core_n``, ``rst_cfg_n``, ``rst_hdmi_n`` and ``rst_sdi_n`` at 1,
* one test clock of at most 200 MHz (5 ns period) on ``clk_core``, ``clk_hdmi``, ``clk_sdi`` and
  ``clk_pass`` together. ``cfg_clk`` then follows ``clk_core``.

The shift constraints put the test clock on the four clock ports with no skew between them. In
run f20, shift-mode hold holds by 7.5 ps at FF at worst, on the SI pin of
``g_link[2].u_line_buffer.read_data[0]`` in chain 8, inside the clk_core tree, and every other
chain holds by 10.8 ps or more. The block therefore has little margin for skew between the four ports, and the
chip must balance them. Every other input can take any value, since each scan flop takes its scan
input while ``scan_en`` is 1. The scan ports are timed at 2.0 ns in and out, 0 ps minimum, against
the mean test-clock arrival at the block's registers. Under the hand-off shift constraints, in
which ``scan_en`` is an input like the others, the worst hold of any path at FF is +7.55 ps in run
f20, so ``scan_en``'s hold into the SE pins is at least that (its own worst path, read in run f15,
was +4.1 ps at ``anc_drop_count[49]``). ``scan_en`` must therefore not change before the test
clock's edge at the block's registers.

.. list-table:: Scan chains, run f20
   :header-rows: 1

   * - Chains
     - Clock tree
     - Flops per chain
     - ``scan_out`` against ``scan_in``
   * - 0 to 12
     - clk_core
     - 588
     - not inverted
   * - 13
     - clk_core
     - 577
     - inverted
   * - 14
     - clk_cfg
     - 375
     - inverted
   * - 15
     - clk_cfg
     - 374
     - not inverted
   * - 16
     - clk_hdmi
     - 550
     - not inverted
   * - 17
     - clk_sdi
     - 557
     - inverted
   * - 18, 19
     - clk_pass
     - 432
     - not inverted

Lengths and polarity are those that the shift simulation of run f20's final netlist saw. A full load
takes 588 shift cycles, 2.94 us at 200 MHz. Only shift has been simulated. Capture has not.

Pins
----

The pins follow the data flow. HDMI with its clock and reset is on the west edge, and SDI with its
clock and reset on the east. The AXI port, the other clocks and resets and the scan ports are on the
south edge, and the pass-through bus crosses the die's centre from south to north. The table gives pin
centres in um from the die's lower-left corner, as ``make report-pins`` reads them from the final
database of run f18, whose placement and pins run f20 keeps. The die is 283.122 x 177.66 um.
West and east pins are on M4 and south and north pins on M5, each 0.084 um long and 0.024 um wide,
and the pin placer packed each bus onto neighbouring tracks 0.048 um apart near the logic it serves.
The hand-off LEF carries the same pins.

.. list-table:: Pin map, runs f18 and f20
   :header-rows: 1
   :widths: 16 38 8 8 30

   * - Group
     - Ports
     - Side
     - Layer
     - Position (um)
   * - HDMI
     - ``hdmi_pixel``, ``hdmi_de``, ``hdmi_hsync``, ``hdmi_vsync``, ``hdmi_pkt_data``,
       ``hdmi_pkt_valid``, ``hdmi_pkt_first`` (117 pins)
     - west
     - M4
     - y 83.676 to 89.340
   * - SDI
     - ``sdi0_data`` to ``sdi3_data`` (160 pins, the four links interleaved)
     - east
     - M4
     - y 88.572 to 96.204
   * - AXI
     - the other ``cfg_*`` ports, ``cfg_clk`` included (102 pins)
     - south
     - M5
     - x 148.620 to 154.812, ``cfg_clk`` at 153.900
   * - AXI, unread
     - ``cfg_awaddr[1:0]``, ``cfg_araddr[1:0]``, ``cfg_awprot``, ``cfg_arprot`` (10 pins)
     - south
     - M5
     - x 2.028 to 2.460
   * - AXI, constant
     - ``cfg_rresp[0]``, ``cfg_bresp[0]``
     - south
     - M5
     - x 70.140 and 71.580
   * - Pass-through in
     - ``pass_in`` (288 pins, bit 0 westmost, in bit order)
     - south
     - M5
     - x 134.652 to 148.428
   * - Pass-through out
     - ``pass_out`` (288 pins, bit 0 westmost, in bit order)
     - north
     - M5
     - x 134.700 to 148.476
   * - Clocks
     - ``clk_core``
     - south
     - M5
     - x 122.364
   * -
     - ``clk_pass``
     - south
     - M5
     - x 53.916
   * -
     - ``clk_hdmi``
     - west
     - M4
     - y 137.196
   * -
     - ``clk_sdi``
     - east
     - M4
     - y 136.908
   * - Resets
     - ``rst_core_n``, ``rst_cfg_n``
     - south
     - M5
     - x 149.196 and 151.020
   * -
     - ``rst_hdmi_n``
     - west
     - M4
     - y 86.508
   * -
     - ``rst_sdi_n``
     - east
     - M4
     - y 96.252
   * - Scan
     - ``scan_in`` (20 pins)
     - south
     - M5
     - x 2.556 to 3.468
   * -
     - ``scan_out`` (20 pins)
     - south
     - M5
     - x 148.668 to 154.668
   * -
     - ``scan_en``, ``scan_mode``
     - south
     - M5
     - x 153.180 and 109.116

The ten unread AXI inputs reach no cell, because the registers are 32-bit words and the protection
type is ignored, so the placer put them at the west end of the south edge. The chip can tie them
rather than route its master's bits there. The two constant outputs are always 0 and sit at
x 70.1 and 71.6 um, away from the rest of the bus, so the master can tie those inputs low itself instead.

Power
-----

The block has one supply pair, VDD and VSS, with its pins on M9. Signals use M1 to M7, and M8 and M9
carry the block's grid. Each net has 13 vertical M9 straps, 1.6 um wide, every 21.6 um. The chip's
grid must land on them at these positions:

* VSS straps centred at x = 6.040 + 21.6 k um, for k = 0 to 12, from y = 1.071 to 176.589 um,
* VDD straps centred at x = 8.740 + 21.6 k um, for k = 0 to 12, from y = 1.071 to 177.237 um.

The grid script sets the M9 straps 1.6 um wide with 1.1 um spacing, at a pitch of 21.6 um and an
offset of 4.96 um from the core's west edge, which lies 1.08 um inside the die. Below M9 the block
has its own mesh on M8 (each net every 5.4 um), straps on M5 and rails on M1 and M2.

The static IR drop below is measured from ideal supplies at the block's own M9 pins. The chip's drop
up to those pins adds to it, since the drops of the two levels add. We take the 3% per rail of LOESS-H2S
requirements as the budget from the chip's supply to any cell of the block, which is 21 mV at 0.70 V.
In run f20 the block uses 15.0 mV of that on VSS (15.0 / 21 = 71%) and 14.2 mV on VDD (68%). That
leaves the chip 21 - 15.0 = 6.0 mV (0.86%) on VSS and 21 - 14.2 = 6.8 mV (0.97%) on VDD at the
block's pins, while the block draws about 212 mA (148.2 mW at 0.70 V).

.. list-table:: Power and IR drop, run f20
   :header-rows: 1

   * - Quantity
     - Value
   * - Power on the workload, func mode, TT
     - 148.2 mW
   * - Of which in the 22 macros (estimate)
     - 115.9 mW
   * - Static IR drop, VDD
     - 2.03% (14.2 mV)
   * - Static IR drop, VSS
     - 2.14% (15.0 mV)
   * - Share of the 3% budget
     - 68% on VDD, 71% on VSS
   * - Left for the chip's grid at the block's pins
     - 6.8 mV on VDD, 6.0 mV on VSS

The workload is the testbench's sustained run, with activity taken over one steady input frame of
its short raster (2.42 us) while all four links run. Both figures rest on the abstract SRAM models,
so they are estimates (see SRAM models below).

SRAM models
-----------

The 22 memories are the kit's abstract macros: twelve ``fakeram_256x128`` line buffers, four
``fakeram7_256x32`` ancillary queues, two ``fakeregfile_128x64`` for the input FIFO and four
``fakeregfile_32x46`` output FIFOs. Their views give an outline, pins and blockages, and a Liberty
view at one typical corner only. Their power is only what that Liberty states and the 2.5 mW per
``fakeram_256x128`` and 1 mW per other macro that the specification assumes. The two register files
are simulated with models of our own, since the kit's model has one clock. Every figure that rests on
the macros is therefore an estimate, in particular:

* timing of paths to and from a macro, derated by 10% rather than 5% for the typical-only view,
* the macros' setup and hold, and the one-cycle line-buffer read,
* the insertion delay at the macro clock pins,
* power on the workload and the static IR drop.

Changes in release 1.4
----------------------

Release 1.4 is a new layout from its own RTL. Against release 1.3 its behaviour changes as follows.

* The start event is the arrival of a frame's first active beat in clk_core, timed at the input
  FIFO's write side. Packet words queued ahead of that beat no longer delay it, so links started on
  different frames leave within one clk_sdi cycle of each other. With an empty input FIFO the links
  begin line 1 ten clk_core cycles (8.9 ns) earlier against the input than in release 1.3.
* A start that falls in the cycle in which a framer would begin an HDMI packet no longer loses the
  next queued packet or stops that link's packets.
* After an SDI reset the links realign on the first start event after the reset, with full output
  FIFOs. No link starts while the reset lasts.
* A sync that is high when the HDMI reset ends gives no rising edge until it has been low, so nothing
  is measured at the first rise and that frame is discarded.
* DROP_COUNT, UNDERFLOW_COUNT, IRQ_STATUS and the snapshot registers no longer take a reset that
  asserts at any phase of their clock as data, so a reset alone never leaves a mixed count.

The ports, registers, pin sides, bus pin ranges and outline are those of release 1.3, and a write to
an RO register still answers SLVERR. The pin placer moved six single pins along their edges: ``clk_pass`` (south,
x 53.916), ``clk_hdmi`` (west, y 137.196), ``clk_sdi`` (east, y 136.908), ``scan_mode`` (south,
x 109.116) and the two constant outputs ``cfg_bresp[0]`` and ``cfg_rresp[0]`` (south, x 70.140 and
71.580). Section Pins gives every group.

Open items
----------

Release 1.4 (run f20) is signed off: it passes the sign-off command in both modes at every corner,
with setup at SS +19.1 ps and hold at FF +7.5 ps in both modes, and meets every clock target of the
specification at SS. The clk_core registers spread over 35.7 ps against 40, the clk_cfg, clk_hdmi,
clk_sdi and clk_pass registers over 14.7, 13.0, 27.3 and 10.3 ps, and the 28 macro clock pins lead
their domain's register mean by 30.6 to 36.6 ps against 30 to 40. A chip that balances to the
register means of the first table sees the registers of the block within that spread.

Little is left open for integration. The figures that rest on the SRAMs (timing to and from the
macros, the insertion at their clock pins, power and the IR drop) come from the kit's abstract models
with a typical view only, so they are estimates (see SRAM models). Scan capture has not been
simulated, only shift (see Scan).
