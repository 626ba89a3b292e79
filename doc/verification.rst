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
on commit 017a8b8. All twelve runs take about 9 s together. The testbench keeps its own register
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
which the specification requires.

A second draw (``--seed 2``) catches 25 of 30 over all modules, below the bar of 26, and 16 of 20 in
control logic. Its survivors hold a framer's clock gate open (power only), need 256 or more miss or
drop events in the upper bytes of a counter, write the input FIFO's memory while idle into an unused
slot, release the sdi snapshot one edge early within its stated age, or need a restart to land on
one particular cycle that the ports cannot place.

Release 1.3
-----------

From release 1.3 a write to an RO register answers SLVERR and leaves the register as it was,
whatever ``cfg_wstrb`` holds (LOESS-H2S interface, AXI4-Lite). The change comes as patches to a copy
of the release 1.2 sources (``eco/ro_write_error/rtl.patch`` and ``tb.patch``), and the ECO level's
configuration ``signoff/loess_h2s_ro_write_error.toml`` runs the patched testbench on the patched
RTL. The reference model covers the video, link and ancillary streams but not the register port, so
it needs no patch.

With the testbench patch, every register write expects SLVERR on an RO register as well as outside
the map. ``axi_reset`` then writes each of the 17 RO registers once with all strobes and once with
none, with the complement of the value read just before, and reads it again. A write to an RW
register follows each one and must answer OKAY and take effect, and a write outside the map must
still answer SLVERR. The links are off and the input is idle at this point, so no counter or STATUS
bit moves, and the whole map must read as before apart from the RW writes. The same RO registers are
then written with a read of the register itself or of PAYLOAD_ID presented in the same cycle, and
with W before AW and AW before W, and a write to ID goes among the writes in flight.

The patched testbench was run once on the release 1.2 RTL, with only ``tb.patch`` applied to the
copy. ``axi_reset`` failed at its first write to ID, and the other eleven runs passed::

   fail run/test=axi_reset: BENCH FAIL axi_reset: 157 errors, first: write response at 000 is 0 (0), expected 2 (2)

The 157 errors are the RO writes of the run, each answered with OKAY, and no read-back differed. On
the patched RTL all twelve runs pass. Mutants and coverage of the ECO level run on the patched copy
in CI and in ``make signoff``. Their draw did not land on the new write decode, so the bench was also
run with three faults put into the patched RTL by hand, one at a time and outside the repository: ID
taken as writable, an RO write with no strobes answered with OKAY, and IRQ_STATUS left out of the
writable set. Each failed ``axi_reset`` (the last also ``raster`` and ``drops_underflow``).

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
   * - The ``eco`` line of ``make signoff``
     - The ECO stage's status file says that its repair was applied, or that the routed database
       needed none; the stage writes ``not applied`` when its detailed route stops twice
     - A status file that says ``not applied``, and a missing one
   * - ``flow/check_flow.tcl`` on the final database
     - No unclocked register or unconstrained endpoint, placement and supplies after routing
     - The same script as ``make ci-flow``, seen to fail there on the faults above
   * - ``eco/ro_write_error/find_patch.py`` (release 1.3)
     - Every value of the changed register's cone leaves: the chosen patch gives the patched
       netlist's next state at every point, or the ECO stage stops
     - A patched cone whose last gate was turned from AOI21 into OAI21, and the cone of another
       register with too many leaves
   * - ``ECO_STEP=check`` of ``eco/ro_write_error/eco.tcl`` (release 1.3)
     - Setup and hold through the touched nets in both modes at SS and FF, and every slew and
       capacitance limit, on the ECO's extraction
     - A SPEF with 0.5 pF on one node of the new select net
   * - ``eco/compare_views.py`` (release 1.3)
     - Arc by arc change of the timing models against release 1.2's, by interface; the arcs must
       have the same names
     - A missing hand-off folder

Not run or not covered
----------------------

* The failure demonstrations of the checks added for the final database are listed with their
  commands in ``tests/faults/README.rst``.
* The window ends are not tested to the cycle. The specification gives them in microseconds and
  words, and the testbench steps START_DELAY 50 ns inside each end and past the upper one.
* A cfg reset disables every link at once, but at the reset lengths used a link disabled only at
  the release looks the same at the ports.
* Full-size video runs only for the raster measurement of 9000-pixel lines. P = 4 is not simulated.
* The reference model does not model misses, black frames, realignment or resets. The testbench
  checks those from the specification.
* The scan simulation checks shift only, not capture. The four-state simulation has no traffic.
