LOESS-H2S interface
===================

This document gives what is seen at the ports and registers of ``loess_h2s``: every port, every
register, the formats at the ports and the outcome wherever requests meet on one address or
resource. The design itself is described in LOESS-H2S specification.

Ports
-----

Every port delay counts from the mean clock arrival at the block's registers. In ``shift`` mode every
timed port has 2.0 ns in and out and 0 ps minimum against clk_test. Inputs are driven by
``BUFx4_ASAP7_75t_R`` and outputs see 10 fF. The resets are asynchronous inputs bounded by a maximum
delay, not by a budget.

.. list-table::
   :header-rows: 1
   :widths: 20 6 6 10 38 20

   * - Port
     - Width
     - Dir
     - Clock
     - Meaning
     - Budget (func)
   * - ``clk_hdmi``
     - 1
     - in
     -
     - Receiver pixel clock, 594 MHz
     -
   * - ``rst_hdmi_n``
     - 1
     - in
     -
     - HDMI domain reset, active low, at least 6 ns
     - asynchronous
   * - ``hdmi_pixel``
     - 80
     - in
     - clk_hdmi
     - Four pixels, see HDMI input format
     - in 670 ps max, 60 ps min
   * - ``hdmi_de``
     - 1
     - in
     - clk_hdmi
     - Data enable, high on active pixels
     - in 670 / 60 ps
   * - ``hdmi_hsync``
     - 1
     - in
     - clk_hdmi
     - Horizontal sync, active high
     - in 670 / 60 ps
   * - ``hdmi_vsync``
     - 1
     - in
     - clk_hdmi
     - Vertical sync, active high
     - in 670 / 60 ps
   * - ``hdmi_pkt_data``
     - 32
     - in
     - clk_hdmi
     - Decoded data-island packet word
     - in 670 / 60 ps
   * - ``hdmi_pkt_valid``
     - 1
     - in
     - clk_hdmi
     - ``hdmi_pkt_data`` holds a word
     - in 670 / 60 ps
   * - ``hdmi_pkt_first``
     - 1
     - in
     - clk_hdmi
     - The word is word 0 of a packet
     - in 670 / 60 ps
   * - ``clk_sdi``
     - 1
     - in
     -
     - SDI transmit clock, 297 MHz, locked to clk_hdmi / 2
     -
   * - ``rst_sdi_n``
     - 1
     - in
     -
     - SDI domain reset, active low, at least 11 ns
     - asynchronous
   * - ``sdi0_data`` to ``sdi3_data``
     - 40 each
     - out
     - clk_sdi
     - One link word per cycle, see SDI link format
     - out 1.68 ns max, -100 ps min
   * - ``clk_core``
     - 1
     - in
     -
     - Core clock, 1.125 GHz
     -
   * - ``rst_core_n``
     - 1
     - in
     -
     - Core domain reset, active low, at least 11 ns
     - asynchronous
   * - ``rst_cfg_n``
     - 1
     - in
     -
     - cfg domain reset, active low, at least 11 ns
     - asynchronous
   * - ``cfg_clk``
     - 1
     - out
     -
     - clk_cfg (clk_core / 2) forwarded for the AXI master
     - generated clock
   * - ``cfg_awvalid``, ``cfg_awready``
     - 1, 1
     - in, out
     - clk_cfg
     - Write address handshake
     - 800 ps in and out, 0 ps min
   * - ``cfg_awaddr``
     - 12
     - in
     - clk_cfg
     - Write byte address
     - 800 / 0 ps
   * - ``cfg_awprot``
     - 3
     - in
     - clk_cfg
     - Ignored
     - 800 / 0 ps
   * - ``cfg_wvalid``, ``cfg_wready``
     - 1, 1
     - in, out
     - clk_cfg
     - Write data handshake
     - 800 / 0 ps
   * - ``cfg_wdata``
     - 32
     - in
     - clk_cfg
     - Write data
     - 800 / 0 ps
   * - ``cfg_wstrb``
     - 4
     - in
     - clk_cfg
     - Byte enables, honoured on RW registers and IRQ_STATUS
     - 800 / 0 ps
   * - ``cfg_bvalid``, ``cfg_bready``
     - 1, 1
     - out, in
     - clk_cfg
     - Write response handshake
     - 800 / 0 ps
   * - ``cfg_bresp``
     - 2
     - out
     - clk_cfg
     - OKAY (00) or SLVERR (10)
     - 800 / 0 ps
   * - ``cfg_arvalid``, ``cfg_arready``
     - 1, 1
     - in, out
     - clk_cfg
     - Read address handshake
     - 800 / 0 ps
   * - ``cfg_araddr``
     - 12
     - in
     - clk_cfg
     - Read byte address
     - 800 / 0 ps
   * - ``cfg_arprot``
     - 3
     - in
     - clk_cfg
     - Ignored
     - 800 / 0 ps
   * - ``cfg_rvalid``, ``cfg_rready``
     - 1, 1
     - out, in
     - clk_cfg
     - Read data handshake
     - 800 / 0 ps
   * - ``cfg_rdata``
     - 32
     - out
     - clk_cfg
     - Read data
     - 800 / 0 ps
   * - ``cfg_rresp``
     - 2
     - out
     - clk_cfg
     - OKAY (00) or SLVERR (10)
     - 800 / 0 ps
   * - ``cfg_irq``
     - 1
     - out
     - clk_cfg
     - Registered OR of IRQ_STATUS AND IRQ_ENABLE, low during the cfg reset
     - 800 / 0 ps
   * - ``clk_pass``
     - 1
     - in
     -
     - Frame synchronizer clock, 1.0 GHz
     -
   * - ``pass_in``
     - 288
     - in
     - clk_pass
     - DRAM write bus from the frame synchronizer
     - in 500 ps max, 30 ps min
   * - ``pass_out``
     - 288
     - out
     - clk_pass
     - ``pass_in`` delayed by exactly three clk_pass cycles
     - out 500 ps max, -30 ps min
   * - ``scan_en``
     - 1
     - in
     - clk_test
     - Scan shift enable
     - shift: 2.0 ns in
   * - ``scan_mode``
     - 1
     - in
     -
     - Test mode: clk_cfg from clk_core, reset synchronizers bypassed
     - static
   * - ``scan_in``
     - 20
     - in
     - clk_test
     - Scan chain inputs
     - shift: 2.0 ns in
   * - ``scan_out``
     - 20
     - out
     - clk_test
     - Scan chain outputs
     - shift: 2.0 ns out

``pass_out`` has no reset, and its value in the first three clk_pass cycles after power-up is unknown.
In RTL ``scan_out`` is tied to 0 and ``scan_in`` is unread. The flow stitches the chains.

HDMI input format
-----------------

``hdmi_pixel`` holds four pixels, pixel 0 first in time (leftmost on the line). For pixel i, Y is
``hdmi_pixel[20*i +: 10]`` and C is ``hdmi_pixel[20*i+10 +: 10]``. C is Cb on even pixels and Cr on
odd pixels. Samples pass through unchanged, so the source must keep them within 004h to 3FBh, which
limited-range video always is. The raster must be 8800 x 4500 in total with 7680 x 4320 active (2,200
clk_hdmi cycles per line).

``hdmi_hsync`` and ``hdmi_vsync`` are active high. A frame begins at a rising edge of ``hdmi_vsync``,
and the first line with ``hdmi_de`` after it is active line 0. A line starts at its first cycle with
``hdmi_de`` after a cycle without it, so a line that is already running when the HDMI reset ends
gets no line start. A sync that is high when the HDMI reset ends gives no rising edge until it has
been low. Pixel data before the first frame start after a reset of the input path is discarded.

The block measures the raster in windows that run from one rising edge of a sync to the cycle before
the next. Every count saturates at FFFFh.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Value
     - Count in the window
     - Updated
   * - Line total
     - Cycles between ``hdmi_hsync`` rises
     - At every ``hdmi_hsync`` rise after the first
   * - Line active
     - Cycles with ``hdmi_de`` between ``hdmi_hsync`` rises
     - At an ``hdmi_hsync`` rise that ends a window with ``hdmi_de``, which also marks the line
       measured
   * - Frame total
     - ``hdmi_hsync`` rises between ``hdmi_vsync`` rises
     - At every ``hdmi_vsync`` rise after the first, which also marks the frame measured
   * - Frame active
     - Line starts between ``hdmi_vsync`` rises
     - With the frame total

STATUS.raster_error is a register. Once a line has been measured, it is 1 while the last line total
differs from H_TOTAL[15:2] or the last line active count from H_ACTIVE[15:2]. Once a frame has been
measured, it is also 1 while the last frame total differs from V_TOTAL or the last frame active count
from V_ACTIVE. The comparison uses the values held in clk_cfg, as read in RASTER_LINE and
RASTER_FRAME.

HDMI packet format
~~~~~~~~~~~~~~~~~~

A packet is eight consecutive words with ``hdmi_pkt_valid`` high (not necessarily in consecutive
cycles). Word 0 has ``hdmi_pkt_first`` high and holds ``{8'h00, HB2, HB1, HB0}`` with HB0 in bits 7:0.
Words 1 to 7 hold PB0 to PB27, four bytes each with the lowest-numbered byte in bits 7:0 (word 1 is
``{PB3, PB2, PB1, PB0}``). A new first word restarts collection, so a packet with fewer than eight
words is discarded. Packet words may arrive in any cycle, including cycles with ``hdmi_de``.

.. list-table::
   :header-rows: 1

   * - HB0
     - Packet
     - Sent on
   * - 02h
     - Audio sample
     - sdi0 only
   * - 81h to 8Fh
     - InfoFrame
     - all four links
   * - any other
     - discarded
     -

A packet is queued only for links that are enabled when its last word is taken. Whether a queue
has room for it is decided at its first word.

SDI link format
---------------

Link word
~~~~~~~~~

An SDI word is one pixel pair (pixels 2k and 2k + 1 of the sub-image line), four 10-bit samples with
the first in time in the least significant bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Sample
     - Stream
   * - 9:0
     - C0 = Cb of pixel 2k
     - C
   * - 19:10
     - Y0 = Y of pixel 2k
     - Y
   * - 29:20
     - C1 = Cr of pixel 2k + 1
     - C
   * - 39:30
     - Y1 = Y of pixel 2k + 1
     - Y

The C stream is C0, C1 of each word in turn, and the Y stream is Y0, Y1. Blanking samples are Y 040h
and C 200h, so the blanking word and the idle word are both ``40'h1020010200``.

Sub-images
~~~~~~~~~~

Pair p of an input line is pixels 2p and 2p + 1 (a beat holds pairs 2b and 2b + 1). On even active
input lines n, even pairs go to sub-image 1 (``sdi0``) and odd pairs to sub-image 2 (``sdi1``). On odd
lines, even pairs go to sub-image 3 (``sdi2``) and odd pairs to sub-image 4 (``sdi3``). Sub-image line L
(from 0) comes from input line 2L, or 2L + 1 for sub-images 3 and 4, and is sent on link line L + 1.
Within a link line, pairs keep their input order.

Line
~~~~

With B = (H_TOTAL - H_ACTIVE) / 4 (280 at the nominal raster), word n of a link line is:

.. list-table::
   :header-rows: 1

   * - Word
     - C0
     - Y0
     - C1
     - Y1
   * - 0 (EAV)
     - 3FF
     - 3FF
     - 000
     - 000
   * - 1 (EAV)
     - 000
     - 000
     - XYZ
     - XYZ
   * - 2 (LN)
     - LN0
     - LN0
     - LN1
     - LN1
   * - 3 (CRC)
     - CCR0
     - YCR0
     - CCR1
     - YCR1
   * - 4 to B - 3 (HANC)
     - 200
     - packet or 040
     - 200
     - packet or 040
   * - B - 2 (SAV)
     - 3FF
     - 3FF
     - 000
     - 000
   * - B - 1 (SAV)
     - 000
     - 000
     - XYZ
     - XYZ
   * - B and up
     - video or 200
     - video or 040
     - video or 200
     - video or 040

XYZ (bit 9 to bit 0) is ``{1, F, V, H, V^H, F^H, F^V, F^V^H, 0, 0}`` with F = 0, H = 1 in EAV and H = 0
in SAV, and V = 1 on vertical-blanking lines (lines V_ACTIVE / 2 + 1 to V_TOTAL / 2). For example, the
EAV of an active line has XYZ = 274h and its SAV 200h; on a blanking line they are 2D8h and 2ACh.

For line number L (1 to V_TOTAL / 2), LN0 = ``{~L[6], L[6:0], 2'b00}`` and
LN1 = ``{1'b1, 2'b00, L[11:7], 2'b00}``.

CRC
~~~

Each stream has its own CRC-18 with generator x^18 + x^5 + x^4 + 1. The register c[17:0] starts at 0
and takes each 10-bit sample least significant bit first. For each bit d:

#. f = d XOR c[0],
#. c = c >> 1,
#. if f = 1, c = c XOR 23000h (bits 17, 13 and 12).

The register is cleared at the first active word of a line (word B) and takes that line's active
samples in order (C0 then C1 for the C stream, Y0 then Y1 for the Y stream), then words 0, 1 and 2 of
the next line. Its value is sent in word 3 of that next line as CR0 = ``{~c[8], c[8:0]}`` and
CR1 = ``{~c[17], c[17:9]}``. On vertical-blanking lines the active samples are blanking samples. On the
first line after a start, an enable or a core reset, the CRC covers only that line's words 0 to 2.

Ancillary packets
~~~~~~~~~~~~~~~~~

Ancillary packets go on the Y stream only, with C = 200h in their words. The samples are packed Y0 then
Y1, a packet starts on a word boundary and a last odd sample is followed by Y = 040h. The samples are
000h, 3FFh, 3FFh, DID, SDID, DC, the user data words and CS. DID, SDID, DC and each user data word are
sent in 10-bit form: b7:0 is the byte, b8 = XOR of b7:0 (even parity), b9 = NOT b8. CS is the sum of
b8:0 of DID to the last user data word modulo 512, with b9 = NOT b8.

.. list-table::
   :header-rows: 1

   * - Packet
     - DID
     - SDID
     - DC
     - User data words
     - Samples
     - Words
   * - Payload ID
     - 41h
     - 01h
     - 4
     - PAYLOAD_ID bytes 1 to 4
     - 11
     - 6
   * - HDMI packet
     - 50h
     - HB0
     - 30
     - HB1, HB2, PB0 to PB27
     - 37
     - 19

The payload ID's byte 1 is PAYLOAD_ID[7:0]. In byte 4, bits 7:6 are replaced by the link number (0 for
``sdi0`` to 3 for ``sdi3``). With the reset value 0180CBCEh, link 2 sends bytes CEh, CBh, 80h, 81h. The
payload ID is sent at word 4 of the first vertical-blanking line (line V_ACTIVE / 2 + 1) of every
frame.

HDMI packets follow from word 4, or after the payload ID on its line, back to back while the whole
packet ends by word B - 3. The rest of HANC is blanking. Packets are also sent while a link's video
is black. Each link sends its packets in their order of arrival, less those dropped for it and a
packet cut off when a start event ends a line early. A packet is sent on the first line whose HANC
(word 4) begins on the port at least 0.4 us after the packet's last input word, if it fits there
behind the packets queued before it. HANC goes out blank only when the link's queue is empty, or on
line 1 after a start event that cut a packet off, while the framer is still reading the cut
packet's remaining words from the queue. Packets kept off line 1 go out from line 2.

Framing events
~~~~~~~~~~~~~~

An enabled link that is not running sends vertical-blanking lines numbered V_TOTAL / 2, with
blanking in the active area and ancillary packets in HANC. It does so from its enable, or from the
end of a core reset, until its first start. The first of these words is on the port about 25 ns
after the enable, and idle words are sent before it. After a window miss, all four links send black
active video to the end of the frame, then the same vertical-blanking lines. At the next start every
link that is not running ends its current line at once and begins line 1. Links enabled together
and links realigned after a miss leave within one clk_sdi cycle of each other. A link enabled while
others run does the same, provided the input frames have kept their timing since those links
started. LOESS-H2S specification, section Sizing, gives the start event and the windows.

Registers
---------

The registers are on clk_cfg, at 12-bit byte addresses, 32 bits wide. Address bits 1:0 are ignored.
Unlisted bits read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 8 20 7 12 53

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 000
     - ID
     - RO
     - 4C48_3253
     - [31:0] block identifier
   * - 004
     - CONTROL
     - RW
     - 0
     - [3:0] link enable, bit n for ``sdiN``
   * - 008
     - STATUS
     - RO
     - 0
     - [0] raster_error, [1] frame measured, [7:4] link running (aligned, sending video), [11:8]
       link black (after a miss, until realigned)
   * - 00C
     - IRQ_STATUS
     - W1C
     - 0
     - [0] raster, [1] input drop, [7:4] window miss per link, [11:8] output underflow per link,
       [15:12] ancillary drop per link
   * - 010
     - IRQ_ENABLE
     - RW
     - 0
     - Same bits as IRQ_STATUS
   * - 020
     - H_TOTAL
     - RW
     - 8800
     - [15:0] input pixels per line
   * - 024
     - H_ACTIVE
     - RW
     - 7680
     - [15:0] active input pixels per line
   * - 028
     - V_TOTAL
     - RW
     - 4500
     - [15:0] input lines per frame
   * - 02C
     - V_ACTIVE
     - RW
     - 4320
     - [15:0] active input lines per frame
   * - 030
     - START_DELAY
     - RW
     - 4224
     - [15:0] clk_core cycles from the start event to line 1
   * - 034
     - PAYLOAD_ID
     - RW
     - 0180_CBCE
     - [7:0] byte 1, [15:8] byte 2, [23:16] byte 3, [31:24] byte 4
   * - 040
     - DROP_COUNT
     - RO
     - 0
     - [31:0] input beats dropped
   * - 044
     - RASTER_LINE
     - RO
     - 0
     - [15:0] measured line total (clk_hdmi cycles), [31:16] active cycles
   * - 048
     - RASTER_FRAME
     - RO
     - 0
     - [15:0] measured frame total (lines), [31:16] active lines
   * - 050 + 4n
     - WINDOW_MISS_COUNT n
     - RO
     - 0
     - [31:0] lines of link n with a window miss
   * - 060 + 4n
     - UNDERFLOW_COUNT n
     - RO
     - 0
     - [31:0] idle words sent by link n after its first word
   * - 070 + 4n
     - ANC_DROP_COUNT n
     - RO
     - 0
     - [31:0] packets dropped for link n at a full queue

All counters are 32 bits and wrap. A reset of a counter's own domain clears it: DROP_COUNT
(clk_hdmi), WINDOW_MISS_COUNT and ANC_DROP_COUNT (clk_core), UNDERFLOW_COUNT (clk_sdi). The clk_core
counters and the link running and link black bits of STATUS are sampled into clk_cfg in every clk_cfg
cycle, so a read returns a value at most one clk_cfg cycle old. The clk_hdmi and clk_sdi values, and
the raster measurements, reach clk_cfg through a snapshot handshake (LOESS-H2S specification, section
Snapshots), so a read returns a value at most about 16 ns (clk_hdmi) or 21 ns (clk_sdi) old. The cfg
copies of these values read 0 after a reset of either side of their handshake until the next
snapshot arrives.

The window miss and ancillary drop bits of IRQ_STATUS are set in a clk_cfg cycle in which the
clk_core counter differs from its sample of the previous clk_cfg cycle, except while the core reset
is asserted. The samples are also taken on the clk_cfg edges before the cfg synchronizer releases,
so a cfg reset sets none of these bits, even for a counter that moved while clk_cfg was stopped. The
input drop and underflow bits are set when a snapshot arrives whose changed flag for that counter is
set, that is, when the counter has moved since the previous snapshot. A reset that clears a counter
therefore sets no bit. The raster bit is set in every cycle in which
STATUS.raster_error is 1. ``cfg_irq`` is the OR of IRQ_STATUS AND IRQ_ENABLE, registered once, and is
held low while the cfg reset is asserted.

The core uses copies of CONTROL, H_TOTAL, H_ACTIVE, V_TOTAL, V_ACTIVE, START_DELAY and PAYLOAD_ID in
clk_core registers, which follow the cfg registers one clk_core cycle later and take their reset
values as soon as the cfg reset is asserted. The raster registers, START_DELAY and PAYLOAD_ID must be
written only while every link is disabled. The link streams after a write while a link is enabled
are not specified until every link has been disabled and enabled again.

AXI4-Lite
~~~~~~~~~

The slave serves one register access at a time. AW and W may arrive in any order and in any cycles,
and the write is performed once both have been accepted. ``cfg_wstrb`` selects the bytes written on RW
registers. An address outside the map gives SLVERR, and a read of it returns 0. A write to an RO
register gives SLVERR and changes nothing, whatever ``cfg_wstrb`` holds. A write to IRQ_STATUS clears
the bits written as 1 in the bytes that ``cfg_wstrb`` enables.
``cfg_awprot`` and ``cfg_arprot`` are ignored. The slave may hold a ready low until it sees the valid,
so the master must not wait for ready before asserting valid.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Write and read to one bank of a line buffer in the same cycle
     - The write is performed. The read waits one cycle and then returns its data three cycles after
       it is granted.
   * - Write and read to one ancillary queue in the same cycle
     - The write is performed, and the read waits for a cycle without a write to that queue. The
       framer fetches ahead, so its words at the port are not delayed.
   * - HDMI beat or packet word at a full input FIFO
     - The entry is dropped and DROP_COUNT increments. A core reset drops and counts in the same way
       every entry whose beat or word the port register takes from the first clk_hdmi edge after
       ``rst_core_n`` falls to the second edge after it rises. An entry taken on the edge before the
       fall is lost with the FIFO's contents and not counted.
   * - Splitter at an empty input FIFO
     - The splitter waits. Nothing is lost.
   * - SDI port at an empty output FIFO
     - The idle word is sent. UNDERFLOW_COUNT increments once the FIFO has sent its first word since
       its reset, and never while the SDI side is in reset. A disabled link that has sent a word
       counts in every clk_sdi cycle once its FIFO has drained.
   * - HDMI packet whose first word meets a queue with fewer than eight free words
     - The packet is dropped for that link only and its ANC_DROP_COUNT increments, if the link is
       enabled at the packet's last word. Other links still queue it.
   * - AXI write (address and data both accepted) and read pending together, same or different
       register
     - The write is performed first, so a read of the same register returns the new value. A write
       to an RO register is answered with SLVERR first, and the read returns the unchanged value
       with OKAY.
   * - Read accepted while only one of AW and W has been accepted
     - The read is performed first and returns the old value.
   * - AW before W, or W before AW
     - Either order is accepted. The write is performed when the second arrives, and its response
       does not depend on the order (SLVERR for an RO register or an address outside the map).
   * - W1C write to an IRQ_STATUS bit in the cycle in which its set event occurs
     - The bit stays set.
   * - Counter read in the cycle in which the counter changes
     - The read returns the old or the new value. The order is free.
   * - Window miss on two or more links in the same line
     - Each link counts its own miss. All four links go black once and realign on one start.
   * - Start event while a framer runs aligned
     - Ignored.
   * - Start event while a START_DELAY count runs
     - The count starts again.
   * - Link enable written while the other links run
     - The new link sends vertical-blanking lines and starts with line 1 at the next start, aligned
       with the running ones if the input frame timing has not moved since they started.
