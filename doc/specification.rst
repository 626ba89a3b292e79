LOESS-H2S specification
=======================

LOESS-H2S is the conversion core of an 8K60 HDMI to quad-link 12G-SDI converter in ASAP7. It takes
7680 x 4320 4:2:2 10-bit video from the HDMI 2.1 receiver at four pixels per clk_hdmi cycle (594 MHz),
splits it by two-sample interleave into four 3840 x 2160 sub-images, and sends each sub-image on its
own link as 40-bit words at 297 MHz. HDMI audio sample packets and InfoFrames travel with the video as
SDI ancillary packets. The block also carries the frame synchronizer's 288-bit bus from its south edge
to its north edge in exactly three register stages on clk_pass.

The block is built flat as one level, ``loess_h2s``. Its requirements are in LOESS-H2S requirements,
and this document turns the plan of LOESS-H2S architecture into the block's specification. Ports,
registers and the formats at the ports are in LOESS-H2S interface. The outcome of every case in which
requests meet on one address or resource is given there.

Data flow
---------

Video enters on the west side and leaves on the east side. Every unit below is one module, or a small
group of modules, and every internal stream uses a valid/ready handshake. The HDMI input and the SDI
outputs cannot stall, so each of them ends at a FIFO with a counter.

.. list-table::
   :header-rows: 1
   :widths: 16 18 8 58

   * - Unit
     - Clock
     - Count
     - Function
   * - ``hdmi_input``
     - clk_hdmi
     - 1
     - Registers the receiver's video and packet words, marks line and frame starts, writes the input
       FIFO, counts dropped beats and measures the raster
   * - ``input_fifo``
     - clk_hdmi to clk_core
     - 1
     - 128 entries of 128 bits in two ``regfile_128x64`` side by side, Gray pointers, two-entry
       output buffer
   * - ``splitter``
     - clk_core
     - 1
     - Reads entries, routes pixel pairs to sub-images, packs three pairs per line-buffer word,
       passes packet words to ``anc_formatter``
   * - ``line_buffer``
     - clk_core
     - 4
     - Three ``sram_256x128`` banks per sub-image, write-priority arbiter, read data three cycles
       after the grant
   * - ``link_framer``
     - gated clk_core
     - 4
     - Builds each SDI line: EAV, line number, CRC, HANC, SAV and active video
   * - ``anc_formatter``
     - clk_core
     - 1
     - Collects HDMI packets, routes them to link queues (one ``sram_256x32`` per link)
   * - ``output_fifo``
     - clk_core to clk_sdi
     - 4
     - One ``regfile_32x46`` each, Gray pointers, one word per clk_sdi cycle to the port
   * - ``cfg_regs``
     - clk_cfg
     - 1
     - AXI4-Lite slave, control, raster format, payload ID, counters, interrupt
   * - ``pass_through``
     - clk_pass
     - 1
     - Three register stages on the 288-bit bus, no reset
   * - ``clock_reset``
     - all
     - 1
     - clk_cfg divider and scan bypass mux, reset synchronizers

Only the wrappers name kit cells or macros: ``sram_256x128``, ``sram_256x32``, ``regfile_128x64``,
``regfile_32x46``, ``clock_gate``, ``clock_mux``, ``reset_sync`` and ``sync_bit``. The kit gives no
usable model for the two register files (its model has one clock), so the testbench uses models of
our own with a separate read and write clock.

Sizing
------

Pixels per beat
~~~~~~~~~~~~~~~

``PIXELS_PER_BEAT`` (P) is the number of pixels the core takes per clk_core cycle. It is 2, and the
RTL also works at 4. Pixel pairs are the interleave unit, so P stays even. At P = 2 the core takes
2 x 1.125 G = 2.25 Gpixel/s against 7680 x 4320 x 60 = 1.99 Gpixel/s of active video, which meets
the throughput goal.

P sets only the rate at which the splitter pops the input FIFO, one entry (four pixels) every 4 / P
clk_core cycles. Every entry carries one pixel pair for each of the two sub-images of its line
whatever P is, so P does not change the size of any unit. LOESS-H2S architecture, section Sizing
parameter, expected the cell count to follow P. It does not, so P is not used to size the block and
stays 2.

Input FIFO budget
~~~~~~~~~~~~~~~~~

An active input line is 7680 / 4 = 1,920 entries written at 594 M entries/s. At P = 2 they are read
at 1.125 G / 2 = 562.5 M entries/s, so the FIFO gains

   1,920 x (1 - 562.5 / 594) = 101.8 entries

per active line. Pointer synchronization adds about 6 entries, so the FIFO peaks at 108 entries. It
holds 130 before a beat is dropped (128 in the macros and 2 in the output buffer that feeds the
splitter), which keeps 22 in reserve. The horizontal blanking is 280 clk_hdmi cycles (471 ns).
Draining 108 entries takes 108 x 1.778 ns = 192 ns, which leaves 279 ns, or about 150 entries, for
packet words in every line. At P = 4 the read side (1.125 G entries/s) is faster than the write side
and the FIFO holds a few entries only.

Each side of the FIFO publishes its Gray pointer one cycle after the pointer moves, once the macro
access behind it is done. An entry is presented to the splitter 6 to 7 clk_core cycles after the
clk_hdmi edge that writes it.

Line-buffer slot rule
~~~~~~~~~~~~~~~~~~~~~

A sub-image line is 3,840 pixels, so 640 words of six pixels. Stream word w of a sub-image is
counted from the frame-start word (w = 0) and is stored in slot s = w mod 768, at

* bank s mod 3,
* address floor(s / 3).

For example, word 1,000 goes to slot 232, bank 1, address 77. Three banks of 256 words hold 768 words,
which is one line plus 128 words. Word j of line L + 1 therefore overwrites word j - 128 of line L,
and words 0 to 127 of line L + 1 overwrite words 512 to 639 of line L - 1.

Every line buffer counts the words it has written (``write_count``, 21 bits, set to 1 by the
frame-start word). A frame holds 2,160 x 640 = 1,382,400 words, which fits in 21 bits (2,097,152).
A word written in cycle t (``write_valid`` high) is counted from cycle t + 1 and reaches its bank at
the end of cycle t + 1.

The splitter packs three pixel pairs into each line-buffer word and drops a partial word at the end
of a line. Sub-images 1 and 3 share one write-data register, and sub-images 2 and 4 the other,
because even and odd input lines never overlap.

Read window
~~~~~~~~~~~

The writer of a sub-image starts each of its lines 7.407 us (two input lines of 2,200 clk_hdmi
cycles) after the previous one. At P = 2 it writes one word every 6 clk_core cycles (5.333 ns), set
by the FIFO read rate. At P = 4 it writes one word every 3 clk_hdmi cycles (5.051 ns), set by the
input. The reader takes one word every 3 clk_sdi cycles (10.101 ns), because a line-buffer word
holds three link words.

The framer issues two reads at SAV word 0 (word B - 2) and then one for each line-buffer word it
uses, so a read leads the use of its word by at most two words. The times below are those of the
reads. Let t0 be the time from the writer's first word of a line to the reader's first active read
of the same line. The reader is slower than the writer, so the lower edge is set by word 0 and equals
the write latency. We allow 0.1 us for it. The upper edge is set by the reader's word 511 of line L,
which the writer's word 639 of line L + 1 overwrites. That word is read at t0 + 511 x 10.101 ns and
overwritten at 7,407.4 ns + 639 x t_w:

* P = 2: t0 < 7,407.4 + 639 x 5.333 - 511 x 10.101 = 5,653.8 ns,
* P = 4: t0 < 7,407.4 + 639 x 5.051 - 511 x 10.101 = 5,473.1 ns.

Words 512 to 639 are overwritten only by line L + 2, which leaves them more than 9 us of margin.

.. list-table:: Read window for the nominal raster
   :header-rows: 1

   * - P
     - Lower edge
     - Upper edge
     - Lower edge (clk_core)
     - Upper edge (clk_core)
   * - 2
     - 0.1 us
     - 5.654 us
     - 113
     - 6,360
   * - 4
     - 0.1 us
     - 5.473 us
     - 113
     - 6,157

The framer checks the window at every read. For stream word r = (L - 1) x W + j, with
W = H_ACTIVE / 12 words per sub-image line and c the line buffer's ``write_count`` in the cycle in
which the read is granted, the read is a miss when

* c <= r (the word is not written yet), or
* c - r > 766 (the slot is overwritten, or will be before the read completes).

A counted word reaches its bank at least one edge before a read granted in the same cycle, so the
lower edge needs no margin. The upper edge keeps a margin of two words, which moves it in by 10.7 ns.

Start event and output phase
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sub-images 1 and 2 take line L from input line 2L, and sub-images 3 and 4 from input line 2L + 1,
which starts 3.704 us (4,167 clk_core cycles) later. All four framers start together so that the
four links leave aligned. The first active read must then lie inside both windows, which means 3.80
to 5.47 us after the writer of links 1 and 2 (the P = 4 edge binds), or 0.10 to 1.77 us after the
writer of links 3 and 4. We round this range to 3.8 to 5.4 us and 0.1 to 1.7 us.

An enabled framer that is not running sends vertical-blanking lines (V = 1, line number
V_TOTAL / 2, blanking in the active area, ancillary packets in HANC). This is the state of a link
from its enable, or from the end of a core reset, to its first start, and after a miss once its
black frame has ended. The framer begins these lines two clk_core cycles after its enable rises,
and the first word is on the port about 25 ns (seven clk_sdi cycles) after the enable. The framer
is faster than the port, so its output FIFO is full about 60 clk_core cycles after the enable and
stays full.

The start event is the arrival of a frame's first active beat in clk_core. When the input FIFO
accepts the entry with the frame-start mark, its write side flips a flag, which reaches clk_core
through a two-flop synchronizer and gives a registered one-cycle pulse. The framers see the pulse on
the third or fourth clk_core edge after the clk_hdmi edge that writes the entry, however many entries
wait ahead of it in the FIFO, so the start keeps its distance from the input raster. With an empty
FIFO at P = 2 the splitter writes the frame-start word of sub-image 1 ten clk_core cycles after the
start event, and packet words queued ahead of the beat delay only that write. The start event starts a
count of START_DELAY clk_core cycles in every enabled framer. A start event during the count starts
the count again. With the start event in clk_core cycle x, every framer that is not running ends its
current line in cycle x + START_DELAY + 2 and begins line 1 at word 0. The words of the cut line that
are already in the output FIFO and the framer (32 and 4) are still sent, so word 0 of line 1 is on
the port about 37 clk_sdi cycles (125 ns) later. A framer starts its count only on a start event
that comes while its link is enabled, so with START_DELAY at least 64 every start finds the FIFO
held full in this way. That is why a link started alone leaves aligned with links started earlier.
The count is held clear while the output FIFOs' clk_core reset is asserted (a core or SDI reset), so
no link starts during that reset, and a count that began before it does not realign the links.

The framer issues its first active read when it issues SAV word 0 (word B - 2). By then the port has
taken B - 2 to B words since line 1 began (278 to 280 clk_sdi cycles, 0.94 us), because the FIFO and
the framer hold as many words ahead of the port as they held at the start. With the reset value of
4,224 cycles (3.755 us) the first active read comes

* 4.68 to 4.69 us (5,269 to 5,277 clk_core cycles) after the writer of links 1 and 2, and
* 0.98 to 0.99 us after the writer of links 3 and 4,

with an empty input FIFO. This is inside the common range, 0.88 us from its lower edge, 0.78 us from
the P = 4 upper edge and 0.96 us from the P = 2 upper edge. Entries waiting in the input FIFO at the
frame's first beat delay the writer but not the start, so they move the read towards the lower edge,
by at most 228 ns (128 entries at P = 2). clk_sdi is locked to clk_hdmi / 2, so the offset stays the same
on every line of the frame.

After the start, the framers run freely. A link line lasts 2,200 clk_sdi cycles, which is exactly two
input lines, and a link frame of 2,250 lines lasts exactly one input frame, so the phase also holds
from frame to frame. A running framer ignores later start events. A link enabled while others run
therefore starts aligned with them only if the input frames have kept their timing since those links
started. An input that moves by less than the read window causes no miss, and it shifts a later
start against the running links by as much as it moved.

Missed window
~~~~~~~~~~~~~

A miss on any enabled link sends all four links black. Their framers replace the active words by
black (Y 040h, C 200h) to the end of the frame, then send vertical-blanking lines numbered
V_TOTAL / 2 until the next start event ends its START_DELAY count. Ancillary packets are still sent
in HANC while a link is black. At the end of the count each framer ends its current line at once
and begins line 1, so all four links realign together. A count that is already running when the miss
comes realigns them in the same way when it ends. An ancillary packet cut off there is lost.
Its remaining words are read from the queue and dropped, and it is not counted in ANC_DROP_COUNT.
No packet begins in the cycle of the start, so a packet none of whose words was issued waits for a
later line.
Every link counts its own missed lines in WINDOW_MISS_COUNT. A framer whose link was just enabled
waits on the same vertical-blanking lines.

Line timing and framers
-----------------------

Each link sends a 4400 x 2250 raster with 3840 x 2160 active, at two pixels per word, so 2,200
clk_sdi cycles per line. In words and lines, for register values H_TOTAL, H_ACTIVE, V_TOTAL and
V_ACTIVE:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Rule
     - Nominal
   * - Words per line
     - H_TOTAL / 4
     - 2,200
   * - Active words per line
     - H_ACTIVE / 4
     - 1,920
   * - Blanking words B
     - (H_TOTAL - H_ACTIVE) / 4
     - 280
   * - Lines per frame
     - V_TOTAL / 2
     - 2,250
   * - Active lines
     - V_ACTIVE / 2
     - 2,160
   * - Line-buffer words per sub-image line W
     - H_ACTIVE / 12
     - 640

H_TOTAL must be a multiple of 4, H_ACTIVE a multiple of 12 and at least 24, and V_TOTAL and
V_ACTIVE even. B must be at least 12 for the payload ID to fit, and at least 25 for an HDMI packet to
fit. With a smaller B no HDMI packet is sent and the queues fill. A short raster for simulation keeps
these rules.

Word n of a line is:

.. list-table::
   :header-rows: 1

   * - Words
     - Content
   * - 0, 1
     - EAV
   * - 2
     - Line number
   * - 3
     - CRC
   * - 4 to B - 3
     - HANC: payload ID, ancillary packets, blanking
   * - B - 2, B - 1
     - SAV
   * - B to H_TOTAL / 4 - 1
     - Active video, or blanking on vertical-blanking lines

Lines are numbered 1 to V_TOTAL / 2. Lines 1 to V_ACTIVE / 2 are active and the rest are vertical
blanking. The exact format of each word, the CRC and the packets is in LOESS-H2S interface, section
SDI link format.

A framer's sequencer walks the line word by word. Each word passes a three-stage pipeline, which
adds the ancillary parity, the checksums and the CRCs, and then waits for the output FIFO in a
four-entry buffer. Four credits bound the words in the pipeline and the buffer together, so the
pipeline never stalls.

Each framer runs on its own clk_core branch behind a ``clock_gate`` wrapper. The gate enable is the
link enable, OR the link enable delayed by one clk_core cycle, OR the core reset. A framer thus sees
its enable low on one edge, which clears its state, before its clock stops, and it sees the core
reset while its link is disabled. The core reset also sets the delayed enable, so the gate stays open
for one edge after the core reset ends, on which the framer's own copy of the reset is released. Its
raster settings are copied into registers that do not follow the settings while its clock is
stopped, so the framer holds its state clear for two edges after its enable rises.

A miss on one link reaches the other framers across the die, so every framer registers the OR of
the window misses of the four links and the output FIFOs' clk_core reset. The misses are taken from
the inputs of the links' miss registers, so the other links still go black one cycle after the link
that missed, and the registered reset term follows the output FIFOs' own copies of that reset. A
framer holds its own term low while its link is disabled, so a disabled link cannot send the
others black.

CRC
~~~

Each link computes CRC-18 (x^18 + x^5 + x^4 + 1) on its C stream and its Y stream separately. The
register is cleared at the first active word of a line and covers that line's active words and the
next line's EAV and line number words, so the CRC in line L covers the active part of line L - 1. The
first line after a start, an enable or a core reset covers only its own EAV and line number. HANC and SAV words are not covered.

Ancillary data
--------------

``anc_formatter`` collects HDMI packets of eight words from the packet lane. Audio sample packets
(HB0 = 02h) go to the queue of link 0 (sdi0) only. InfoFrames (HB0 = 81h to 8Fh) go to the queues of
all four links. Any other packet is discarded. Each queue is one ``sram_256x32``, which holds 32
packets of eight words. Free space is checked at the first word of a packet, and a queue with fewer
than eight free words drops the packet for its link. A packet is committed, or its drop counted in
ANC_DROP_COUNT, only for the links that are enabled when its eighth word arrives. The queue of a
disabled link is emptied, and reads from it are ignored.

Each framer reads its queue through its own port. ``queue_packets`` counts the complete packets in
the queue whose first word has not yet been requested, and a read returns its word three cycles after
the grant. A read waits while a write to the same queue takes the cycle.

The framer turns each queued packet into an SDI ancillary packet of 37 samples (DID 50h, SDID = HB0,
DC = 30), which fills 19 words of the Y stream. Packets are placed in HANC from word 4, after the
payload ID on its line, back to back while the whole packet ends by word B - 3. A packet that does not
fit waits for the next line, and packets leave each queue in their order of arrival. The framer
begins a packet at word 4 or right after the previous packet, whenever the queue holds a complete
packet two clk_core cycles before, because the next packet's reads start as soon as the last word of
the previous one is taken. HANC therefore goes out blank only when the queue is empty, save for the
case of line 1 below. A packet is sent on the first line whose HANC (word 4) begins on the port at
least 0.4 us after the packet's last input word, if it fits there behind the packets queued before
it, except that line 1 after a start event that cut a packet off (Missed window) may miss them: the
framer first reads the cut packet's remaining words from the queue and drops them, and begins the
next packet only when those reads are done. When few words remain, line 1 carries packets from word
4; otherwise its HANC goes out blank and the packets go out from line 2. The bound adds the input FIFO's longest wait
(128 entries, 228 ns at P = 2), the path from the port through the splitter and ``anc_formatter`` to
the queue count (13 ns, measured in simulation) and the framer's lead over the port (at most 40
words, 135 ns).

HANC capacity
~~~~~~~~~~~~~

At the nominal raster, HANC is words 4 to 277, or 274 words. That holds 14 packets of 19 words (266
words). On the payload ID line 268 words remain after the payload ID's 6 words, which still holds 14
packets. A link therefore carries 14 packets per line, or 14 x 2,250 x 60 = 1.89 million packets/s.

Audio goes on link 0 only, so this is the audio limit, less the few InfoFrames of each frame. An
8-channel 192 kHz stream in one-sample packets needs 192,000 packets/s, or 1.42 packets per line,
which is about one tenth of the capacity. Packets arriving faster than 14 per link line fill the
queue, and from the 33rd waiting packet on they are dropped and counted.

Output FIFOs
------------

Each output FIFO (``regfile_32x46``) carries the 40-bit word with its line-start and frame-start
marks. The SDI side does not use the marks, which fill otherwise unused bits of the macro. The port
register ``sdiN_data`` is loaded in every clk_sdi cycle, with the next word or, when the FIFO is
empty, with the idle word (Y 040h, C 200h). Once the FIFO has sent its first word since its reset,
every idle word counts in UNDERFLOW_COUNT. This includes a disabled link. Its framer stops, its FIFO
drains, and from then on its UNDERFLOW_COUNT increments in every clk_sdi cycle. An enabled link
sends vertical-blanking lines until its first start, so its count does not move while it waits. A
link enabled again counts the idle words before its first word, about seven.

The pointers cross as in the input FIFO. A word accepted from the framer is on ``sdiN_data`` 4.3 to
5.3 clk_sdi cycles after the clk_core edge that accepts it, depending on the phase of the two clocks.
The framer runs ahead of the port by the FIFO's 32 words, its own four and the few in the pointer
synchronization, at most about 40 words (135 ns), so the port sets the link's line timing.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period (ps)
     - Setup uncertainty (ps)
     - Insertion target (ps)
   * - clk_core
     - port ``clk_core``
     - 888.889
     - 26.667
     - 350
   * - clk_cfg
     - clk_core divided by 2, forwarded on ``cfg_clk``
     - 1777.778
     - 53.333
     - 420 from the clk_core port
   * - clk_hdmi
     - port ``clk_hdmi``
     - 1683.502
     - 50.505
     - 350
   * - clk_sdi
     - port ``clk_sdi``
     - 3367.003
     - 101.010
     - 350
   * - clk_pass
     - port ``clk_pass``
     - 1000
     - 30
     - 350
   * - clk_test (shift)
     - ports ``clk_core``, ``clk_hdmi``, ``clk_sdi``, ``clk_pass``
     - 5000
     - 150
     -

Hold uncertainty is 8 ps in every mode. The derate is 5% early and late on cells and nets, and 10% on
the macros, whose Liberty is typical only. Skew is at most 80 ps within each domain, counting
register and macro clock pins together. clk_core and clk_cfg are synchronous and their paths are
timed in both directions. clk_hdmi, clk_sdi and clk_pass are asynchronous to clk_core and to each
other, although clk_sdi is frequency-locked to clk_hdmi / 2.

The domains meet only at the input FIFO, the output FIFOs and two snapshot handshakes
(``cdc_snapshot``) from clk_hdmi and clk_sdi into clk_cfg. clk_pass meets no other clock. Between
clk_core and clk_cfg, ``cfg_regs`` samples the clk_core counters and link status into clk_cfg
registers in every clk_cfg cycle, and copies CONTROL and the raster, START_DELAY and PAYLOAD_ID
settings into clk_core registers in every clk_core cycle, so every path between the two clocks runs
from register to register.

Snapshots
~~~~~~~~~

A snapshot copies a group of values into clk_cfg with a toggle handshake. The source captures the
values into a holding register, keeps it still until the acknowledge returns and then captures
again at once. A capture reaches clk_cfg 2 to 3 clk_cfg cycles later, and captures follow each other
about every three source plus three clk_cfg cycles (10.4 ns from clk_hdmi, 15.4 ns from clk_sdi).

.. list-table::
   :header-rows: 1
   :widths: 12 12 8 68

   * - Snapshot
     - Source
     - Bits
     - Contents
   * - hdmi
     - clk_hdmi
     - 99
     - DROP_COUNT, line total, line active, frame total, frame active, line and frame measured
       flags, drop changed flag
   * - sdi
     - clk_sdi
     - 132
     - UNDERFLOW_COUNT of the four links, four underflow changed flags

A changed flag is set by every increment of its counter and cleared by the next capture, so a
snapshot that arrives with the flag set shows that the counter moved since the previous one.

clk_cfg
~~~~~~~

clk_cfg comes from a toggle register on clk_core, which is held clear while the cfg reset is
asserted, followed by the ``clock_mux`` wrapper that selects clk_core in ``scan_mode``. The mux output
drives the clk_cfg tree and the ``cfg_clk`` port, which is a generated clock in both modes. The
420 ps insertion target is met stage by stage at SS:

.. list-table::
   :header-rows: 1

   * - Stage
     - Delay (ps)
   * - clk_core port to the early tap after the root buffer
     - about 70
   * - Divider register, clock to output
     - 110
   * - Scan bypass mux
     - 50
   * - clk_cfg tree
     - at most 190
   * - Total
     - 420

The divider's clock pin is the source of clk_cfg, not a clk_core leaf, so it is left out of
clk_core's skew count. clk_cfg lags clk_core by about 70 ps at SS, so paths from clk_core to clk_cfg
need hold delay, which the hold-buffer budget includes.

Clock trees
~~~~~~~~~~~

The register trees use strong buffers and clock wires on M5. The register leaves of a domain stay
within 40 ps of each other at SS. The macro clock pins of each domain hang on their own branch, which
arrives 30 to 40 ps before the register leaves at SS. Buffer delay about halves from SS to FF, so the
lead is 15 to 21 ps at FF, where hold binds. The macros' hold requirement of 50 ps (58 ps with
uncertainty, an estimate from the typical-only Liberty) is then a few picoseconds short at most
inputs. We budget one delay cell on each of the about 2,200 macro inputs (about 160 um2, 2.5% of the
cell area). Lead and spread together stay within the 80 ps skew limit. A register placed more than
50 um from the buffer of its leaf net gets a buffer every 40 um on its own branch, so that no clock
pin sees the slew of a long unbuffered wire.

Half of clk_core's registers sit behind the four framer clock gates, and each framer's registers
spread over both bands. One gate with a tree of its own below it made those registers about 55 ps
later than the rest. Before the tree is built, each gate is therefore copied once for every placed
cluster of at most 20 of its registers within 30 um (about 300 copies of ICGx5 in all), and the
copies hang on the register tree in place of leaf buffers. The clk_core budget at SS is then:

.. list-table::
   :header-rows: 1

   * - Stage
     - Delay (ps)
   * - Port buffer and trunk to the tree's root
     - about 50
   * - Seven levels of tree buffers or gate copies, with their wires
     - 200 to 250
   * - Balancing buffers
     - up to about 40
   * - Latest register
     - about 300, against the limit of 350

Scan
~~~~

There are two modes, ``func`` and ``shift``. In ``shift`` one test clock, ``clk_test``, drives the four
clock ports at 200 MHz, and ``scan_mode`` switches the clk_cfg tree to clk_core, so all five trees
shift on one clock. The trees have different latencies, so every chain holds the registers of one
tree only and no lockup latch is needed. There are N = 20 chains (``scan_in[19:0]``,
``scan_out[19:0]``) of at most 600 flops. Each tree gets at least one chain and clk_core takes the
rest, in proportion to the flop counts of the first scan insertion. ASAP7's scan flop has no
asynchronous reset, so every register uses a synchronous reset. The reset synchronizers are the only
flops with an asynchronous clear. They are not scan flops, stay out of the chains and are bypassed in
``scan_mode``.

``scan_en`` reaches only the test enable of the clock-gate wrappers and the scan flops. OpenSTA passes
no clock edge through an ICG whose test enable is held at 1, so a held ``scan_en`` would hide the
gated registers from the flow's own timing. The SDC that the flow builds and repairs with therefore
leaves ``scan_en`` free. The ``shift`` sign-off SDC holds ``scan_mode`` and ``scan_en`` at 1, as the
tester does while the chains shift, and also holds the four reset ports inactive. Sign-off clocks
the registers behind the clock gates itself in that mode. The flow's shift-mode hold repair at FF
reads the sign-off SDC as it is, and our own clock and hold reports release ``scan_en`` so that the
gated registers are counted. The ``func`` sign-off SDC holds both controls at 0.

In ``shift`` every scan input counts from the mean arrival of the test clock over all five trees,
which at SS lies about 35 ps ahead of clk_core's own mean. The flow SDC therefore reads the scan
inputs 50 ps earlier than ``func`` does for hold, so that one hold repair serves both modes. Their
setup window is half a clk_core period in ``func``, and a delay cell is about three times slower at
SS than at FF, so the flow's last hold repair keeps 10 ps of setup slack rather than add delay that
breaks setup at SS.

Resets
------

Each domain has its own reset port and ``reset_sync`` wrapper. A synchronizer asserts asynchronously
and releases on the second edge of its own clock, and every register of the domain takes a
synchronous reset from it. clk_pass has no reset. There are 13 synchronizers: one for each of the
four domain resets, one that takes ``rst_cfg_n`` into clk_core for the divider, and one on each side
of each crossing listed below.

.. list-table::
   :header-rows: 1

   * - Reset
     - Synchronized into
     - Slowest clock reached
     - Minimum length
   * - ``rst_hdmi_n``
     - clk_hdmi; with ``rst_core_n`` into clk_core (input FIFO); with ``rst_cfg_n`` into clk_cfg
       (snapshot)
     - clk_cfg, 1.778 ns
     - 6 ns
   * - ``rst_core_n``
     - clk_core; with ``rst_hdmi_n`` into clk_hdmi; with ``rst_sdi_n`` into clk_sdi (output FIFOs)
     - clk_sdi, 3.367 ns
     - 11 ns
   * - ``rst_sdi_n``
     - clk_sdi; with ``rst_core_n`` into clk_core; with ``rst_cfg_n`` into clk_cfg
     - clk_sdi, 3.367 ns
     - 11 ns
   * - ``rst_cfg_n``
     - clk_core (divider), clk_cfg; with ``rst_hdmi_n`` into clk_hdmi; with ``rst_sdi_n`` into clk_sdi
     - clk_sdi, 3.367 ns
     - 11 ns

The minimum length follows from the crossings. Their pointer and handshake synchronizers
(``sync_bit``) have no reset, so a reset must last until they have taken the reset values of their
sources. That takes the source register and the two synchronizer flops, which are three edges of the
receiving clock. A reset pulse must therefore cover three cycles of the slowest clock it reaches:
3 x 1.778 = 5.3 ns for ``rst_hdmi_n``, rounded to 6 ns, and 3 x 3.367 = 10.1 ns for the others,
rounded to 11 ns.

The splitter, the line buffers, the framers, the ancillary formatter and the write sides of the
output FIFOs register their synchronizer's output once and reset their state from that copy, which
keeps the large reset trees inside the units. These units enter and leave reset one clk_core cycle
after their synchronizer, so their reset ends on the third clk_core edge after the reset port is
released instead of the second. Units that exchange data and share a reset leave it on the same
edge, except the input FIFO's read side, which keeps the synchronizer output and leaves reset one
cycle before the splitter. Its first entry is presented three cycles after its release at the
earliest, so the splitter never meets one while it is still in reset. The output FIFO holds its
ready low while its copy is asserted. The copy clears the output FIFO's write pointer on the second
clk_core edge of a reset, which is still inside the first clk_sdi cycle, so the minimum lengths
above still hold.

Crossings
~~~~~~~~~

Each two-clock FIFO and each snapshot handshake takes the resets of both its domains, combined by AND
and synchronized into each side:

* input FIFO: ``rst_hdmi_n`` and ``rst_core_n``, into clk_hdmi and clk_core,
* output FIFOs: ``rst_core_n`` and ``rst_sdi_n``, into clk_core and clk_sdi, one pair shared by the
  four links,
* hdmi snapshot: ``rst_hdmi_n`` and ``rst_cfg_n``, into clk_hdmi and clk_cfg,
* sdi snapshot: ``rst_sdi_n`` and ``rst_cfg_n``, into clk_sdi and clk_cfg.

A reset of either side thus clears both pointers and holds both sides until both are out of reset.
No port accepts a transfer while the logic behind it is in reset: the HDMI side drops beats, the SDI
ports send the idle word and the AXI port keeps its ready and valid outputs low.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset
     - Effect
   * - ``rst_hdmi_n``
     - Clears ``hdmi_input``, its raster measurement and DROP_COUNT, and both sides of the input FIFO.
       The splitter sees the FIFO read side reset, drops any partial word and discards pixel data
       until the next frame-start mark. The syncs count as low from the reset on, so a sync that is
       high at the release gives its first rise only after it has been low, and the frame whose
       vsync rose before the release is discarded. A reset that costs pixel data makes running links
       miss their window and go black, and they realign at the first start event after the input
       returns. A reset that starts after the input FIFO has passed a frame's last active beat to the
       splitter (up to 228 ns after that beat at the port, the FIFO's longest wait at P = 2 in Start
       event and output phase) and ends before the next vsync rise costs none, and the links keep
       running. One that comes while the FIFO still holds any of those beats costs them. A link
       that is already black may realign on a count that began before the reset. The cfg copies of
       DROP_COUNT, RASTER_LINE and RASTER_FRAME read 0 until the next snapshot.
   * - ``rst_core_n``
     - Clears the splitter, line buffers, framers, ancillary queues and the core counters
       (WINDOW_MISS_COUNT, ANC_DROP_COUNT) and both sides of all five FIFOs. While the input FIFO's
       write side is held, ``hdmi_input`` drops and counts every beat (LOESS-H2S interface, Where
       requests meet, gives the edges), and the SDI ports send the
       idle word without counting. UNDERFLOW_COUNT keeps its value, because only the sdi reset clears
       it. The framers of enabled links send vertical-blanking lines from the release and begin
       line 1 at the first start event after it. clk_cfg, ``cfg_clk`` and the cfg registers keep
       running.
   * - ``rst_sdi_n``
     - Clears the SDI port registers and UNDERFLOW_COUNT and both sides of the output FIFOs. The
       ports send the idle word without counting. The words held in the FIFOs are lost, which would
       move every link about 24 words ahead of the input for good, so the output FIFOs' clk_core
       reset also acts as a miss on every enabled link. The framers stall on their FIFOs while the
       reset lasts, then send black video to the end of the frame. Their START_DELAY counts are
       held clear while the reset lasts, so no link starts during it, and the first start event
       after it realigns the links, with full FIFOs. No window miss is counted for it. The cfg copy of UNDERFLOW_COUNT reads 0 until the
       next snapshot.
   * - ``rst_cfg_n``
     - Stops the divider, so clk_cfg and ``cfg_clk`` stay low, and clears every cfg register on the
       first clk_cfg edges after the divider starts again. The samples of the clk_core counters and
       link status are not cleared but taken again on those edges. The clk_core copies of the
       settings take their reset values at once, so every link is disabled from the start of the
       reset, and its framer stops, its FIFO drains and its port sends the idle word, counted as
       underflow once the FIFO has sent a word. The AXI ready and valid outputs and ``cfg_irq`` are
       low from the assertion until the cfg synchronizer releases. Raster registers return to the
       nominal values.

A link that is enabled again sends vertical-blanking lines until the next start event and then
begins with line 1.

cfg reset and divider
~~~~~~~~~~~~~~~~~~~~~

``rst_cfg_n`` is synchronized into clk_core to hold the divider clear, and into clk_cfg for the cfg
registers. Both synchronizers assert asynchronously, so the cfg synchronizer output is asserted even
while clk_cfg is stopped. After the release the divider starts two clk_core edges later, and the cfg
synchronizer releases on the second clk_cfg edge, so the cfg registers take their reset values on
those edges before any transfer. ``cfg_awready``, ``cfg_wready``, ``cfg_arready``, ``cfg_bvalid``,
``cfg_rvalid`` and ``cfg_irq`` are forced low by the cfg synchronizer output itself, so no transfer
completes and no interrupt is raised while cfg is in reset or before its registers have been cleared.
The clk_core copies of the settings take their synchronous reset from the same output on clk_core
edges, so the link enables are known while clk_cfg is stopped.

Floorplan
---------

The die is 1.6 wide to 1 high. Video flows west to east along the long side and the pass-through
crosses the short side.

Outline
~~~~~~~

The outline was set at RTL freeze by 53% utilization of cells and macros at 1.6:1, from the frozen
netlist's synthesis:

* macros: 12 x 1,404.5 + 2 x 280.9 + 4 x 351.1 + 4 x 102.1 = 19,228.6 um2,
* standard cells: 6,920.3 um2, each flop counted at the size of its scan twin,
* core area: (19,228.6 + 6,920.3) / 0.53 = 49,337 um2,
* core: width sqrt(49,337 x 1.6) = 280.96 um, snapped to 280.962 um (5,203 sites), height
  280.962 / 1.6 = 175.60 um, snapped to 175.5 um (650 rows),
* die: the core plus a 1.08 um margin on each side, 283.122 x 177.66 um.

The die area, 50,299 um2, is a goal of this specification (``die_area_um2`` at most 50,300). The line
buffer row needs 265.6 um plus about 2 um of halo at each end, so the core must be at least 270 um
wide, which the outline meets. The flow uses these figures as they stand and warns when a netlist
fills the core by more than one point above or below 53%.

Macros
~~~~~~

.. list-table::
   :header-rows: 1

   * - Macro
     - Wrapper
     - Count
     - Size (um)
     - Place
   * - ``fakeram_256x128``
     - ``sram_256x128``
     - 12
     - 16.72 x 84.0
     - One row across the die, between the south and north bands
   * - ``fakeregfile_128x64``
     - ``regfile_128x64``
     - 2
     - 8.36 x 33.6
     - South-west, near the HDMI pins
   * - ``fakeram7_256x32``
     - ``sram_256x32``
     - 4
     - 8.36 x 42.0
     - North band, each beside its framer
   * - ``fakeregfile_32x46``
     - ``regfile_32x46``
     - 4
     - 6.08 x 16.8
     - North-east, near the SDI pins

Line-buffer row
~~~~~~~~~~~~~~~

The row holds six facing pairs. The left macro of a pair is placed R180 and the right one MX, so both
have their pins on the shared channel, with read data on the north half of that edge and write data,
address and control on the south half. A channel is 10 um wide and holds only wires (rows under 14 um
get no taps, so they take no cells). Back-to-back macros of neighbouring pairs are 1 um apart. The
row is

   6 x (2 x 16.72 + 10) + 5 x 1 = 265.6 um

wide and 84 um high. At mid-height it leaves about 45 um for each band.

A channel has 278 tracks on M3, 208 on M5 and 156 on M7 across its 10 um, or 642 vertical tracks. Its
two macros have at most 2 x (128 + 128 + 8 + 3) = 534 signal pins, which fits even with no net shared.
Writes enter each channel from the south band and reads leave it to the north band, so data flows up
through the row. The read mux and capture register of each bank pair sit at the channel's north mouth.

The timing path of a line-buffer read is one cycle: from the macro's clock through the access (218 ps
typical, 240 ps with the 10% derate), the 3:1 bank mux and the capture register. That is about 340 ps
of the 862 ps left after uncertainty (an estimate, since it rests on the typical-only SRAM Liberty).
Counted from the grant, a read delivers its data three cycles later. The address and bank select are
registered at the macro's inputs in the grant cycle, the macro captures them on the next edge, and
the mux result is registered one cycle after that.

Bands
~~~~~

The south band holds ``hdmi_input``, the input FIFO, the splitter, the write side of each bank pair,
``cfg_regs`` and the clock and reset logic. The north band holds the read muxes, the four framers
(each above its sub-image's banks), the ancillary queues, and in the north-east corner the output
FIFOs and the SDI port registers. ``anc_formatter`` sits at the west end of the north band, and its
packet input crosses the row over the westmost macros.

Pass-through corridor
~~~~~~~~~~~~~~~~~~~~~

The bus runs south to north over the back-to-back macros of pairs 3 and 4 at the die's centre. They
span 2 x 16.72 + 1 = 34.4 um and carry no pins or channel wiring there. The macros block M1 to M4, so
the bus uses M5 (48 nm pitch) and M7 (64 nm pitch), which together give 36.5 tracks per um. At half
use the 288 wires need 576 tracks, or 15.8 um of the 34.4 um. Stage 1 sits by the south pins, stage 2
at the top of the south band and stage 3 by the north pins, with buffers in the north band.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Side
     - Pins
     - Count
     - Average pitch (um)
   * - West
     - HDMI video, packets, ``clk_hdmi``, ``rst_hdmi_n``
     - 119
     - 1.46
   * - East
     - ``sdi0_data`` to ``sdi3_data``, ``clk_sdi``, ``rst_sdi_n``
     - 162
     - 1.07
   * - South
     - AXI (114), ``pass_in`` (288), clocks, resets and scan (46)
     - 448
     - 0.62
   * - North
     - ``pass_out``
     - 288
     - 0.97

Power grid and layers
~~~~~~~~~~~~~~~~~~~~~

Signals use M1 to M7, and M8 and M9 carry power. The grid has M1 and M2 rails, M5 straps (0.12 um
wide, each net every 5.4 um) and the main mesh on M8 (1.6 um wide, each net every 5.4 um) and M9 (1.6
um wide, each net every 21.6 um). M6 and M7 hold only the pads of the M5 to M8 via stacks, one at each
crossing of an M5 and an M8 strap of the same net. The line-buffer macros have their own M5 grid at
the core pitch, which leaves the corridor's tracks free, and the smaller macros one with each net
every 2.16 um. M6 straps were planned, but with them the grid generator left out three of every four
stacks in the logic bands, so they were dropped. Static IR drop is at most 3% per rail, with 2.5 mW per
``fakeram_256x128`` and 1 mW per other macro, 40 mW in all (an estimate, since the kit's SRAM views
give no power).

Main sizes and margins
----------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Need
     - Available
     - Margin
   * - Input FIFO at P = 2
     - 108 entries
     - 130
     - 22 entries
   * - Input FIFO entry
     - 117 bits
     - 128
     - 11 bits
   * - Output FIFO entry
     - 42 bits
     - 46
     - 4 bits
   * - Line buffer
     - 640 words a line
     - 768 slots
     - 128 words
   * - Input throughput at P = 2
     - 1.99 Gpixel/s
     - 2.25
     - 13%
   * - First active read, P = 4 upper edge
     - at most 5.47 us
     - 4.69 us
     - 0.78 us
   * - First active read, lower edge
     - at least 3.80 us
     - 4.68 us
     - 0.88 us
   * - HANC per line
     - 14 packets (266 words)
     - 274 words
     - 8 words
   * - Line-buffer read (estimate)
     - about 340 ps
     - 862 ps
     - about 520 ps
   * - Corridor
     - 15.8 um
     - 34.4 um
     - 18.6 um
   * - Channel tracks
     - at most 534
     - 642
     - 108
   * - Core width
     - 270 um
     - 278.7 um
     - 8.7 um
   * - clk_cfg insertion
     - 420 ps
     - 420 ps
     - none
