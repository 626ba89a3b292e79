LOESS-H2S design review
=======================

The plan of LOESS-H2S was reviewed before design work by reviewers who had only the requirements and
the plan. They worked concrete cases through it and reported only faults shown with a failing case
(R1 to R9). Later changes got the same review (S1 to S3). The table keeps each case, its fix and the
test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 28 25

   * - ID
     - Case
     - Severity
     - Fix
     - Test or run
   * - R1
     - The read window was derived from the wrong overwrite. With all framers started together, no
       phase fits both pairs of links, and links 3 and 4 go black in every frame.
     - serious
     - The window follows the slot rule (0.1 to 5.65 us at P = 2, 5.47 us at P = 4). One start event
       places the first active read 4.68 to 4.69 us after the writer of links 1 and 2, with an
       empty input FIFO.
     - Model test ``test_window_nominal_p2``. Testbench run ``align`` (three frames, all four links
       enabled by one write, bit-exact against the model, the four EAVs of every line within one
       clk_sdi cycle). Run ``realign`` steps START_DELAY inside both ends of the short raster's
       window (no miss) and past the upper end (miss counted). The window ends are not tested to
       the cycle, because the specification gives them in microseconds and word counts.
   * - R2
     - The AXI master counted clk_core edges from the core reset, so about one time in nine it
       captured one clk_core cycle early and the port had 36 ps left against 80 ps of clock to output.
     - serious
     - clk_cfg is forwarded on ``cfg_clk`` and the master runs on it. The divider is cleared by the
       cfg reset.
     - Testbench run ``axi_reset`` (the master on ``cfg_clk``, the cfg and core resets released at 16
       offsets across a clk_core period, a write and a read in the first ``cfg_clk`` cycle after
       each). The early sign-off run times ``cfg_clk`` as a generated clock on the port in both
       modes. Run f2: sign-off timing on the routed layout with extracted parasitics meets setup and
       hold in both modes at SS, TT and FF, the AXI ports against clk_cfg included. Run s2 judged the
       same layout SIGNOFF PASS, with the AXI ports' worst output setup +145.8 ps at SS and worst
       input hold +12.7 ps at FF.
   * - R3
     - The CTA-861 8K60 raster (9000 x 4400) makes each link line read 168 ns ahead of the writer, and
       every link misses its window within a few lines.
     - serious
     - The 8800 x 4500 total is an integration requirement. The block measures the raster and flags
       any other.
     - Testbench run ``raster`` (9000-pixel lines set the status bit, the interrupt bit and
       ``cfg_irq``; the flag clears on the right raster).
   * - R4
     - The link raster is not the 12G-SDI standards' four-way division, which would need about 942
       words per sub-image against 768.
     - moderate
     - The specification names the link format, and the integration notes say the division is not
       done.
     - Model test ``test_nominal_link_format`` (Cb Y Cr Y, first sample in the least significant
       bits, 2,200 words per line, 2,250 lines).
   * - R5
     - A reset of one domain alone left the other side of a two-clock FIFO running, so the port took
       beats while the logic behind it was in reset and stale entries reached the splitter.
     - serious
     - Each crossing takes both resets, synchronized into both sides. The HDMI side drops and counts,
       and the SDI side sends the idle word. Minimum reset lengths cover the slowest synchronizer.
     - Testbench runs ``reset_hdmi``, ``reset_core`` and ``reset_sdi`` (each reset alone at its
       minimum length, FIFOs near full, stepped across a pointer transfer) and ``reset_all`` (all
       resets together from random traffic).
   * - R6
     - With the divider cleared by the core reset, a cfg reset inside a core reset saw no clk_cfg
       edge and the cfg registers kept their power-up values.
     - moderate
     - The cfg reset clears the divider, and the synchronizers assert asynchronously.
     - Four-state reset simulation ``make xreset`` (Icarus, rst_cfg_n alone and inside a core
       reset, no control output unknown). Testbench run ``axi_reset`` reads every register in the
       first ``cfg_clk`` cycle after the later release.
   * - R7
     - A flow SDC holding ``scan_en`` at 1 hides gated registers from hold repair, and a chain hop
       stays about 20 ps short of hold at FF.
     - moderate
     - The flow SDC leaves ``scan_en`` free.
     - The flow SDC leaves ``scan_en`` free, and the early sign-off run on the placed database
       passes ``constrained`` (no unclocked register) in both modes. ``make shift-hold`` reports
       shift-mode hold at FF by chain on the final layout: in run f2 every chain passes (worst
       +6.7 ps), and sign-off's shift mode meets hold at SS, TT and FF (worst +0.3 ps at FF).
   * - R8
     - With the divider as an ordinary clk_core leaf, clk_cfg arrives 600 to 700 ps after the clk_core
       port against 420 ps.
     - moderate
     - The divider is clocked from an early tap and left out of clk_core's skew count. The budget is
       written stage by stage.
     - ``make check-clocks`` reports the clk_cfg leaves from the clk_core port in each mode and
       corner and fails above 420 ps. Run c1: 378 ps at SS, with the divider on the root buffer.
   * - R9
     - A macro clock lead set at FF grows to about 60 ps at SS and breaks the 80 ps skew limit.
     - moderate
     - The macro clock pins arrive 30 to 40 ps early at SS, and one delay cell per macro input is
       budgeted.
     - ``make check-clocks`` lists every macro clock pin against the register mean in each corner,
       and ``make hold-report`` gives the hold buffers by macro. Run c1 shows clk_core's macro pins
       -32 to +121 ps early at SS, outside the planned band, which the next tree must correct. Run
       f2 (routed, extracted): -0.8 to 75.7 ps early at SS, still outside the band, and clk_core's
       skew 107.1 ps, over the limit. Its macros took 284 hold buffers in all, most on two
       line-buffer banks of link 2 (74 and 129), and sign-off meets hold at every macro pin. Run f5,
       with the framer gates copied by cluster: clk_core's macro pins 6.5 to 40.6 ps early at SS,
       seven under 25 ps, and clk_core's skew 70.9 ps, within the limit; the other domains' macro
       pins, not counted in that range at the time, -31.6 to 5.9 ps. Run f8 (release 1.0):
       clk_core's macro pins -3.9 to 38.8 ps early at SS, six under 30 ps (three ancillary queues
       and three line-buffer or output-FIFO write clocks); the input FIFO's two write clocks 7.5 and
       9.5 ps early on clk_hdmi; the four output FIFOs' read clocks 9.5 to 29.9 ps late on clk_sdi
       (open). clk_core's skew is 74.5 ps, within the limit, and sign-off meets hold at every macro
       pin in both modes. Run f10 (release 1.1, the same tree): -29.5 to 39.7 ps at SS, the same
       twelve pins under 30 ps, skew 76.1 ps. Tree runs c12 to c14 fed the late branches from
       earlier nets and padded the early ones by measurement, which put every macro pin at 25.2 to
       39.9 ps early at the tree stage, but on the global-route estimate clk_core's skew rose to
       89.5 ps, so the change is not on main (record ``c11_macro_feeders``). Run f11 (branch
       ``tree-feeders``, record ``f11_tree_run``): macro leads 23.3 to 36.5 ps at the tree stage and
       14.7 to 42.3 ps routed, with clk_core's skew at 79.6 ps; the ECO's macro lead step on the
       routed parasitics left four of 28 pins at 21.9 to 28.4 ps. That run reached no sign-off, so
       hold at the macro pins was not judged on it. Run f13 (same branch, record
       ``f13_release_run``), with the macro step able to take stacked pads out of a late branch:
       31.4 to 43.1 ps at SS on the final database, every clk_hdmi and clk_sdi pin within the band
       and one clk_core pin (the link 0 output FIFO's write clock) over it; hold at every macro pin
       met at every corner in its release run, which failed on another cause (structure, equiv
       and rtl, on an ECO port buffer). Run f14 (same branch, record ``f14_release_run``): 30.9 to
       37.6 ps at SS on the final database, every pin of every domain within the band, clk_core's
       skew 59.0 ps; hold at every macro pin met at every corner in both modes in its release run,
       which failed on the slew of one data net. Run f15 (release 1.2, record
       ``f15_release_run``): 31.6 to 38.5 ps at SS on the final database, every pin within the band,
       clk_core's skew 58.9 ps, and hold at every macro pin met at every corner in both modes in its
       release run, which passed. From commit dc285bc on, ``make check-clocks`` fails at SS on a pin
       outside the band.
   * - S1
     - The shift-mode sign-off SDC held ``scan_en`` at 1, which leaves the scan paths of gated
       registers untimed at sign-off.
     - moderate
     - The flow SDC leaves ``scan_en`` free, so the flow's hold repair sees every gated register. The
       shift-mode sign-off SDC holds ``scan_en`` and ``scan_mode`` at 1 as the plan has it. Sign-off
       clocks the registers behind the clock gates itself in that mode.
     - Sign-off run t1 (previous layout, shift SDC with ``scan_en`` held) passes ``constrained``, which
       fails on any unclocked register, in shift mode, and its shift-mode port reference is a framer
       register behind a clock gate. ``make shift-hold`` reports hold at FF by chain with the gated
       registers counted.
   * - S2
     - The AXI port accepted a transfer on the first clk_cfg edge after a cfg reset, because its
       ready registers could not be cleared while clk_cfg was stopped.
     - serious
     - The ready and valid outputs, and ``cfg_irq``, are forced low by the cfg reset synchronizer
       output itself.
     - Testbench run ``axi_reset`` (no ready or valid output high during a cfg reset with
       ``cfg_awvalid`` and ``cfg_arvalid`` held high, access in the first cycle after release) and
       ``make xreset``.
   * - S3
     - After a miss on two links, those two realigned while the other two kept the old phase, and the
       four links left misaligned.
     - serious
     - The four window checks are combined. Any miss sends all four links black, and all realign on
       the same start event.
     - Testbench run ``realign`` (one long input line makes links 3 and 4 miss, all four go black
       and realign on one start event, the four EAVs within one clk_sdi cycle after).
   * - S4
     - Links started together from reset began with empty output FIFOs, while links realigned after
       a miss began with full ones, so their frame boundaries left at phases about 32 clk_sdi cycles
       apart. A link enabled while realigned links ran left 25 clk_sdi cycles ahead of them.
     - moderate
     - An enabled link that is not running sends vertical-blanking lines until the start event, so
       every start finds its FIFO full. A link enabled later lines up while the input frames run
       without a break.
     - Testbench run ``drops_underflow`` (a link enabled later against links started fresh and
       against links realigned after a miss, within one clk_sdi cycle).
   * - S5
     - An SDI reset empties the output FIFOs, about 24 words more than the framers stall for. Each
       such reset moves every link that much further ahead of the input, and after about nine the
       reads cross the lower edge of the window.
     - moderate
     - The output FIFOs' clk_core reset acts as a miss on every enabled link, so the links realign
       at the next start event.
     - Testbench run ``reset_sdi`` (a realignment after every SDI reset, no window miss counted).
