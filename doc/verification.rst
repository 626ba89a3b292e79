LOESS-H2S verification
======================

The block is checked at its ports by one self-checking testbench, written from the specification
and the reference model and never from the RTL. The sign-off command runs it on the RTL with
coverage and mutants, and our own scripts cover what it does not: the reference model's tests, a
four-state reset simulation, a shift simulation of every scan chain, and the flow's checks of the
floorplan and constraints. This page says what each of them checks, what was run, and what is known
to be missing.

Testbench
---------

The testbench (``tb/``) drives the HDMI input, the AXI4-Lite port from a master clocked by
``cfg_clk``, the pass-through bus and the resets, and checks every SDI link word by word. Most runs
use a short raster (480 x 12 input pixels and lines, 192 x 8 active), which the raster registers
allow, so that a run takes well under a second. The link checker follows the specification's line
structure, filler lines, black frames and restarts, and the ancillary checker matches packets by
content and order rather than by line. Expected video comes from the reference model through the
hex files in ``tb/expected/``, which ``python3 -m model.loess_model tests/cases/align.json
tb/expected/align`` writes.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Checks
   * - ``workload``
     - Sustained input with all four links running. The input rate is taken from DROP_COUNT over two
       bursts of different length and printed as ``FIGURE gpixels_per_s``. The run also gives the
       activity for power.
   * - ``align``
     - Three frames on all four links enabled by one write, bit-exact against the model, the four
       EAVs of every line within one clk_sdi cycle, and frames of 2,048 words per sub-image.
   * - ``axi_reset``
     - Reset values, strobes, SLVERR, write-first order, W before AW and AW before W, W beats offered
       while a write waits, slow responses. The cfg and core resets released at 16 offsets across a
       clk_core period with a write and a read in the first ``cfg_clk`` cycle. No ready or valid
       output high during a cfg reset. Scan mode at the ports.
   * - ``raster``
     - 9000-pixel lines set the raster error, its interrupt bit and ``cfg_irq``. Sync pulses of varying
       width are measured rise to rise.
   * - ``reset_hdmi``, ``reset_core``, ``reset_sdi``
     - Each reset alone at its minimum length in mid-traffic with the FIFOs near full, stepped across
       the cycles of a pointer transfer. No stale word reaches a port, drops are counted, and the
       links restart or realign as the specification says.
   * - ``reset_all``
     - All resets together at minimum length from random traffic, then a clean frame.
   * - ``drops_underflow``
     - Input drops and output underflow with the idle word. A link enabled later lines up with links
       started fresh and with links realigned after a miss.
   * - ``anc``
     - Audio on ``sdi0`` only and InfoFrames on all links, parity and checksums, a full HANC, audio
       beyond the blanking capacity delayed, and queue overflow counted in ANC_DROP_COUNT.
   * - ``pass``
     - ``pass_out`` equals ``pass_in`` exactly three clk_pass cycles later, from the first clock.
   * - ``realign``
     - A long input line makes links 3 and 4 miss, all four go black and realign on one start event.
       START_DELAY stepped inside both ends of the window and past it, and an overwritten read.

Results
-------

These figures come from ``signoff run signoff/loess_h2s.toml --only lock,design,bench,mutants,coverage``
on commit 651daf7. All twelve runs take about 15 s together. The testbench keeps its own register
map, reset values and link constants, typed from the interface document, so a wrong reset value in
the RTL fails it (a START_DELAY reset value of 4160 failed ``axi_reset`` and ``reset_all``).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - bench
     - 18 of 18 items, all twelve runs pass, 2.2501 Gpixel/s
   * - coverage
     - 99.4% of lines, 99.2% of branches
   * - mutants
     - 29 of 30 over all modules, 19 of 20 in control logic

Two mutants of the default draw survive, and neither can be seen at the ports. One holds the
line-start mark of a link's output words at 0. The output FIFOs store the line-start and frame-start
marks with each word, but the SDI side does not use them. The other holds the framer's HANC phase at
1, and every use of that phase is gated by a term that is 0 outside HANC whenever B is at least 12,
which the specification requires. On commit f99f9e4 a third survived, the input FIFO's frame flag
reset to 1, which makes an HDMI reset start the links with no frame. ``reset_core`` now checks that
neither a core nor an HDMI reset starts a link while the input is idle, and catches it.

The second draw (``--seed 2``) was last run on the release 1.2 RTL, where it caught 25 of 30 over all
modules, below the bar of 26, and 16 of 20 in control logic. It was not run on release 1.4.

Defects mended in release 1.4
-----------------------------

Five defects of release 1.3 were mended in the RTL, and each has a check that fails on the RTL before
the mend (commit bd9cc0d) and passes after it. The four seen at the ports are scenarios inside
existing runs, since the bench holds its twelve runs.

.. list-table::
   :header-rows: 1
   :widths: 20 46 34

   * - Run
     - Scenario
     - Failure on the RTL before the mend
   * - ``anc``
     - Raster 356 x 20 with 24 active pixels, InfoFrames every 40 clk_hdmi cycles, so each waiting
       line carries four packets. The start is stepped one clk_core cycle at a time across the cycle
       in which a framer begins the packet at word 61, and the step that moves the cut from word 61
       to 62 must be seen. After every start each link must send packets again, in order, with
       received plus ANC_DROP_COUNT equal to sent.
     - ``sdi0 sent no ancillary packet after a start cut its line after 61 words (START_DELAY
       1360)``, on all four links, 55 of 80 packets accounted for
   * - ``align``
     - Links 0 and 1 start on frame N after 18 packets (144 words) in the 146 clk_hdmi cycles before
       its first beat, links 2 and 3 are enabled while they run and start on frame N + 1, and the
       mirror case. EAVs within one clk_sdi cycle.
     - ``EAV of sdi0 at cycle 22736 has no EAV of sdi2 within one cycle (nearest 22733)``
   * - ``reset_sdi``
     - Raster 468 x 14, rst_sdi_n held 11 ns and released 15, 25 and 35 ns before a START_DELAY count
       ends while links 0 and 1 run and link 2 waits. The links must realign on the next frame, and
       link 3, enabled later, must leave aligned with them.
     - ``first frame of sdi0 after an sdi reset 15 ns before the count ended is 16 (10), expected
       17 (11)``, and link 3 10 to 23 words away
   * - ``reset_hdmi``
     - 6 ns HDMI resets released while hsync is high and while vsync is high. At the first rise
       RASTER_LINE and RASTER_FRAME read 0 with no raster error, interrupt or ``cfg_irq``, the
       next rise measures, and no link sends the frame whose vsync rose before the release.
     - ``register 044 reads 0036006d, expected 00000000``, RASTER_FRAME 0008000Dh, raster error
       and ``cfg_irq`` set, and every link sending that frame

The fifth defect, a count whose enable changes at any phase of its clock when a reset asserts, is
not visible in zero-delay simulation. ``make reset-crossing`` checks the RTL instead: Yosys traces
each ``reset_sync`` output forward through combinational logic and fails on every register wider
than one bit whose data or enable it reaches while it does not clear it. It listed 12 registers on
commit bd9cc0d (DROP_COUNT, the four UNDERFLOW_COUNT registers and the seven below) and 7 on commit
a17b128, after the mends of the two counters: IRQ_STATUS, the four AXI capture registers and the two
snapshot holding registers. Each now takes a copy of the reset registered in its own clock, or no
reset term, and the check passes.

Own scripts
-----------

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Script
     - Checks
     - Seen to fail on
   * - ``make model-test``
     - The reference model's 29 tests, including the link word order, CRC against a bit-serial
       division, ANC parity and checksum, the 2SI mapping and the window arithmetic
     - 32 single faults put into copies of the model
   * - ``make xreset``
     - Icarus from unknown registers through power-up, a cfg reset alone and a cfg reset inside a
       core reset. No control output unknown, AXI outputs low in every cfg reset
     - AXI output gating removed, ``cfg_bvalid`` reset removed, divider cleared by the core reset
   * - ``make scan-shift``
     - A pseudo-random sequence through each of the 20 chains of the placed netlist, seen at
       ``scan_out`` after exactly the chain's length and polarity
     - Two scan inputs swapped between chains
   * - ``make ci-flow``
     - Unconstrained endpoints, constraints that match nothing, macros inside the core, fixed and not
       overlapping, legal placement, every supply pin connected, the power grid, and the floorplan
       and scan rules (utilization, channels, pin sides, macro orientation, chains, layers)
     - A misspelled port in the SDC, one bank rotated, one macro moved onto another, one supply pin
       disconnected, a 150 um VDD strap added on M7
   * - ``make check-clocks``
     - Insertion delay and skew of each tree in both modes at SS and FF, registers and macro clock
       pins together, clk_cfg from the clk_core port, the divider pin left out of clk_core; at SS
       also each domain's register spread and each macro clock pin's lead on its register mean
     - The clk_core trees of runs c1, c2, f1 and f2, which are over their limits, and run f14's
       routed database before the ECO (clk_core spread 51.1 ps and 14 macro leads outside 30 to 40
       ps at SS, 15 misses in func)
   * - ``make hold-report``
     - Hold buffers against 10% of the standard-cell area, by domain pair, macro and scan chain
     - A budget of 5% set below the measured share (``HOLD_BUDGET_PCT=5``)
   * - ``make check-vt``, ``make check-utilization``
     - SLVT share of the cells, utilization, die and core area of the final database
     - Limits set below the measured figures, and a missing database
   * - ``make shift-hold``
     - Hold at FF in shift mode by scan chain, on the SI pins and the ``scan_out`` port of each chain,
       with the extracted parasitics
     - A missing SPEF and a chain list without chain 7, and the database of run s1, whose
       ``scan_out`` ports of chains 14 to 19 miss hold
   * - ``make scan-shift-final``
     - The scan shift simulation on the final netlist
     - A missing database
   * - ``make reset-crossing``
     - Every multi-bit register that an asynchronously asserted reset reaches on its data or enable
       is cleared by that reset
     - The RTL of commits bd9cc0d and a17b128 (12 and 7 registers)
   * - The ``eco`` line of ``make signoff``
     - The ECO stage's status file says that its repair was applied, or that the routed database
       needed none; the stage writes ``not applied`` when its detailed route stops twice
     - A status file that says ``not applied``, and a missing one
   * - ``flow/check_flow.tcl`` on the final database
     - No unclocked register or unconstrained endpoint, placement and supplies after routing
     - The same script as ``make ci-flow``, seen to fail there on the faults above

The release 1.3 ECO had checks of its own (``eco/ro_write_error/find_patch.py``, the ``check`` step of
``eco/ro_write_error/eco.tcl`` and ``eco/compare_views.py``). Release 1.4 is a new layout that needs
no ECO, so they run only at commit 4111865.

Not run or not covered
----------------------

* The failure demonstrations of the checks added for the final database are listed with their
  commands in ``tests/faults/README.rst``.
* The window ends are not tested to the cycle. The specification gives them in microseconds and
  words, and the testbench steps START_DELAY 50 ns inside each end and past the upper one.
* The reset-crossing check does not look inside macros or kit cells, and it takes every output of a
  cell other than a bitwise gate or a mux as depending on every input, so it may over-report.
* The ``align`` scenario with the packet burst starts DE at cycle 183 of the 924-cycle line, where
  the bench's source places it, not at cycle 170. In the ``reset_sdi`` scenario the release times
  rest on the specification's 37 clk_sdi cycles from the end of the count to line 1 at the port.
* A cfg reset disables every link at once, but at the reset lengths used a link disabled only at
  the release looks the same at the ports.
* Full-size video runs only for the raster measurement of 9000-pixel lines. P = 4 is not simulated.
* The reference model does not model misses, black frames, realignment or resets. The testbench
  checks those from the specification.
* The scan simulation checks shift only, not capture. The four-state simulation has no traffic.
