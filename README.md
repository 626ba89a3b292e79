# LOESS-H2S

LOESS-H2S is the conversion core of an 8K60 HDMI to quad-link 12G-SDI converter, built in ASAP7 for
1.125 GHz at the slow corner (SS, 0.63 V, 100 C). It takes 7680 x 4320 4:2:2 10-bit video from an
HDMI 2.1 receiver at four pixels per 594 MHz cycle, splits it by two-sample interleave into four
3840 x 2160 sub-images in twelve line-buffer SRAMs, and sends each sub-image as one link of 40-bit
words at 297 MHz with its own timing references, line numbers, CRCs, payload ID and ancillary
packets for the HDMI audio and InfoFrames. A 288-bit bus of the frame synchronizer passes through in
exactly three register stages on its own clock. The block is one flat level, `loess_h2s`, with 22
SRAMs, five clocks and the modes `func` and `shift`.

![Final layout of run f20 (release 1.4): standard cells by unit, SRAMs outlined and named](runs/f20_units.png)

## Release 1.4

Release 1.4 mends five defects of release 1.3 in the RTL and is a new layout built from it by the
same stage scripts. The defects and their checks are in LOESS-H2S verification, section Defects
mended in release 1.4, and the changes of behaviour in the integration notes, section Changes in
release 1.4:

* a start in the cycle in which a framer began an HDMI packet lost the next queued packet and
  stopped that link's packets (commit a17b128),
* the start event waited behind packet words queued in the input FIFO, so links started on
  different frames left up to four clk_sdi cycles apart; it is now timed at the FIFO's write side,
* a START_DELAY count that began before an SDI reset realigned the links on refilling FIFOs; the
  count is now held clear during that reset,
* a sync that was high when the HDMI reset ended counted as a rising edge,
* DROP_COUNT, UNDERFLOW_COUNT, IRQ_STATUS, the AXI capture registers and the snapshot holding
  registers took a reset that asserts at any phase of their clock as data (commits a17b128 and
  6789454, found by the reset-crossing check).

The write response of release 1.3 (SLVERR for a write to an RO register) is now part of `rtl/` and
`tb/` (commit bd9cc0d). `make signoff` therefore builds release 1.4 from `rtl/` alone, with no
functional ECO.

Release 1.4 is signed off on run f20's build of commit 721ec37 (record `runs/f20_release_1_4.rst`).
`make signoff RUN_NAME=f20 SIGNOFF_FLAGS=--record` gave **SIGNOFF PASS**, 28 passed with lock among
them (setup +19.1 ps at SS, hold +7.5 ps at FF), and every own check passed, the clock check among
them; `runs/signoff.csv` holds its figures. The release run `signoff run signoff/loess_h2s.toml
--release` on run f20's build, with the clone moved to commit 9f3217a (records and documents after
721ec37), gave **SIGNOFF PASS**, 29 passed, lock and record among them. Run f20
reused earlier stages by their content stamps, which held at 721ec37:

* run f18 (commit 6789454, `runs/f18_release_1_4.rst`) built synthesis to detailed route from an
  empty build folder. Its ECO missed two clock targets at SS: the clk_core register spread (45.4 ps
  against 40) and ancillary queue 0's clock lead (49.4 ps against 30 to 40).
* run f19 (commit b235100, `runs/f19_release_1_4.rst`) ran the post-route ECO again with a delay
  cell step and a third round of macro branch resizes with a 60 ps slew limit. It met both clock
  targets (spread 35.7 ps, leads 30.6 to 36.6 ps), but sign-off found setup at SS 5.4 ps short on
  `scan_in[0]` to an input FIFO register's scan input: the flow reads the constraints before the
  parasitics, so the register that the scan inputs' delay counts from was picked 13 ps early.
* run f20 added the trim stage, which times as sign-off does, one corner per session with the
  parasitics read first. It turned one hold buffer on that path to its LVT twin of the same
  footprint, with no new route.

A clean clone of 721ec37 runs every stage again from an empty build folder; that full run was not
made at this commit. CI passed on commit f93156c (the stage scripts of 721ec37, with run f20's
records) in a fresh clone with an empty HOME in 20 minutes.

## Release 1.3

Release 1.3 is a functional ECO on release 1.2's final database: a write to an RO register answers
SLVERR. It is signed off on run f17's build of commit b29294b: `signoff run
signoff/loess_h2s_ro_write_error.toml` gave **SIGNOFF PASS** (29 passed, and 30 in the release run),
with every own check passed (records `runs/f17_release_1_3.rst` and `runs/e8_eco_held_route.rst`).
Its patches and scripts stay in `eco/ro_write_error/`, `eco/copy_design.py`, `eco/compare_views.py`
and `signoff/loess_h2s_ro_write_error.toml`. Release 1.4 needs none of them, so the Makefile no
longer calls them. They run at commit 4111865, where `make eco-ro-write-error`, `make eco-views`
and `make signoff` build and judge release 1.3.

## Release 1.2

Release 1.2 is commit 5ecd2af, and it is signed off. At that commit, run f15 built the design with
`make signoff` from a clean clone, from an empty build folder, to GDS and the hand-off views, and
the release run `signoff run signoff/loess_h2s.toml --release` judged the same build (record
`runs/f15_release_run.rst`). Both gave **SIGNOFF PASS**: 29 checks passed in the release run, and
frozen, antenna, rebuilt, levels and faults do not apply. Every own check of `make signoff` passed,
and every clock tree meets every clock limit of the specification at SS in both modes.

Against release 1.1 (commit bd57463, run f10), the clock tree stage feeds late macro branches from
earlier nets, splits long upper-tree nets and pads early leaves by measurement, and the post-route
ECO resizes register leaf and macro branch buffers on the routed parasitics and then routes only the
nets it touched, around the wires of all others. Later commits than 5ecd2af change documents,
records and pictures, renew `runs/signoff.csv` from run f15's build, and make the clock check judge
the register spread and macro leads (commit dc285bc, which passes on run f15's build). Commit
8e6a6b6 folds repeated code of the tree stage and the ECO into common procedures. On copies of run
f15's build the tree stage and the ECO's steps before its route then gave byte-identical databases
(the route and later stages were not run again at that commit). Release 1.1 missed the register
spread and macro lead targets, which the sign-off command does not measure.

## Status

The table gives each target of the specification with the figure of run f20 (release 1.4), from its
sign-off command and own checks. Where release 1.3 (runs f16 and f17) differs, its figure follows in
parentheses.

| Target | Limit | Measured (release 1.4, run f20) |
|---|---|---|
| Sign-off in both modes at every corner | SIGNOFF PASS | SIGNOFF PASS, 28 passed, and 29 in the release run (release 1.3: SIGNOFF PASS, 29 passed, and 30 in the release run) |
| Setup at SS, 5% OCV, every clock, both modes | WNS >= 0, 10 ps aimed for | +19.1 ps worst (func, SS; 1.3 +35.7), from a line buffer's frame word counter to a framer's read word; TT +135.7 ps, FF +195.2 ps; shift +2,339.8 ps |
| Hold at SS, TT and FF, both modes | WNS >= 0, 5 ps aimed for | func +13.5 ps SS, +11.7 ps TT, +7.5 ps FF; shift +27.7 ps SS, +18.2 ps TT, +7.5 ps FF (1.3: FF +8.7 ps) |
| Placed cells | about 48,000 | 53,541 standard cells besides taps and fill, 8,220.3 um2 (1.3: 53,933, 8,218.8 um2) |
| SRAMs | 22 | 22 |
| Die area (locked goal) | at most 50,300 um2 | 50,299 um2 (283.122 x 177.66 um) |
| Utilization at start | 53% | 53.0% of the core at floorplan, 55.85% routed (cells, taps and macros) |
| SLVT share | at most 35% of cells | 5.35% of cells (6.82% of area) |
| Clock insertion delay at SS | 350 ps, clk_cfg 420 ps from the clk_core port | clk_core 300.9 ps latest (1.3 293.8), 282.4 ps mean; clk_cfg 301.6 ps; others 179.0 to 259.0 ps |
| Clock skew per domain at SS | 80 ps | clk_core 55.0 ps (46.9 at FF); clk_cfg 14.7, clk_hdmi 41.3, clk_sdi 52.5, clk_pass 10.3 ps |
| Register spread of a domain at SS | 40 ps | clk_core 35.7 ps (1.3 37.1); clk_cfg 14.7, clk_hdmi 13.0, clk_sdi 27.3, clk_pass 10.3 ps |
| Macro clock lead at SS | 30 to 40 ps ahead of the domain's register mean | all 28 pins within, 30.6 to 36.6 ps |
| Clock slew | 60 ps (sign-off) | met on every clock pin, worst 54.7 ps |
| Hold buffers | under 10% of cell area | 7.03% (5,666 buffers, 578.2 of 8,220.0 um2) |
| Shift-mode hold at FF by scan chain | no negative slack | all 20 chains pass, worst +7.5 ps |
| Routing | no overflow, no violation | 0 overflow at global route (19.82%), 0 violations after detailed route and after the ECO route; DRC 0 violations |
| Slew and capacitance | Liberty limits | met at every corner in both modes (sign-off electrical, 13 of 13) |
| Static IR drop | 3% per rail | 2.14% (15.0 mV), worst rail |
| Power on the workload | reported | 148.2 mW (1.3 146.5 mW) |
| Input rate of the workload | at least 2.249 Gpixel/s | 2.2501 Gpixel/s |
| RTL coverage | 90% of lines and branches | 99.4% of lines, 99.2% of branches |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 (commit 651daf7; the sign-off runs of 6789454 and 721ec37 passed the same bars) |
| Scan shift through every chain of the final netlist | all 20 flush | all 20 flush (652 cycles) |

Closed: the specification and interface, the reference model, the RTL of release 1.4 with the five
mends, the testbench with every run passing, coverage and mutants above their bars and in CI, the
reset-crossing check, the constraints of both modes, scan insertion with 20 chains that flush on the
final netlist, insertion delay, skew, register spread and macro leads of every tree, setup and hold
in both modes at every corner (setup +19.1 ps at SS, above the 10 ps aim), slew and capacitance at
every corner, global and detailed routing without violations, the post-route ECO (applied in run f19
at its third route) and the trim (run f20), the power grid within its drop limit, the GDS and the
hand-off views with their checks.

Open or not established:

* The stages up to the ECO read the constraints before the parasitics, so the reference register of
  every port budget is picked on timing without wires, and their own timing differs from
  sign-off's on port paths (13 ps on `scan_in[0]` in run f19). The trim stage times as sign-off
  does and mends what is left, but only by LVT twins of cells on the failing path. Reading the
  parasitics first in the ECO would rerun its routes and was not done.
* Why the ECO's incremental route stops with DRT-1231 on untouched pins (runs f1, e1, f5, e6 and
  twice each in f18 and f19, on the same two pins) was not established. In runs f18 and f19 the
  retry with those pins' nets removed routed clean at the third route; the full route, the last
  fall-back, has run only with a stand-in for the router (record `runs/t16_eco_kept_wires.rst`).
* Sign-off holds `scan_en` by case analysis and does not time it. Under the hand-off shift
  constraints, which time `scan_en` as an input, the worst hold of any path in shift mode at FF is
  +7.55 ps in run f20 (hand-off hold table), so `scan_en`'s hold into the SE pins is at least that;
  its own worst path was not read out (+4.05 ps in release 1.2 and +4.12 ps in release 1.3).
* The figures that rest on the SRAMs (their timing, clock pin insertion, power and IR drop) come
  from the kit's abstract models with a typical view only, so they are estimates.

## Hand-off

`make handoff` (the same as `make views`) writes `build/pd/handoff/`, whose `MANIFEST.txt` lists every
file with the run and commit that made it:

| File | Holds |
|---|---|
| `loess_h2s.gds` | The block's GDS |
| `loess_h2s.lef` | Abstract: signal pins on M4 (west, east) and M5 (south, north), VDD and VSS on the M9 straps, one obstruction over M1 to M8; read back alone with the kit's technology LEF |
| `loess_h2s.v` | Netlist without taps, fill and decap |
| `loess_h2s_{slow,typical,fast}.spef` | Parasitics at SS, TT and FF |
| `loess_h2s_func_{slow,typical,fast}.lib`, `loess_h2s_shift_{slow,fast}.lib` and their `_early` twins | Timing models, one session each, late and early arcs, checked against the block per interface |
| `loess_h2s_func.sdc`, `loess_h2s_shift.sdc` | Stand-alone constraints written from the timer, with each exception's reason |
| `loess_h2s_hold.txt` | Hold slack by mode, corner and clock pair, and hold buffers by domain pair, macro and scan chain |

The chip team's notes are in `doc/integration.rst` (LOESS-H2S integration notes).

## RTL freeze

The RTL was frozen at commit 219d7a6, and the outline was fixed from that netlist in commit efeead2.
A later change to `rtl/` needs a reason from a report, a review finding or a failing test, named in
its commit. Release 1.4 changes it for that reason in commits bd9cc0d, a17b128 and 6789454, each
with the failing test named, and keeps the outline. The outline is derived in the specification (Floorplan, Outline)
from the frozen netlist: 6,920.3 um2 of cells and 19,228.6 um2 of macros at 53% utilization and
1.6:1 give a core of 280.962 x 175.5 um and a die of 283.122 x 177.66 um, 50,299 um2. The die area
is a locked goal of the sign-off configuration (`die_area_um2` at most 50,300).

## Building

The flow is our own Yosys and OpenROAD Tcl, one script per stage under `flow/`, driven by make.
Each stage saves its database under `build/pd/` and runs again only when the content of one of its
inputs changes.

| Command | Does |
|---|---|
| `make synth` | Synthesis at 888.889 ps with LVT, RVT and SLVT, and the cell count by unit |
| `make floorplan`, `make scan`, `make pdn` | Outline, macros, pins and taps; scan flops swapped in; power grid |
| `make place` | Scan chains and the scan_en tree, timing-driven global placement, detailed placement |
| `make cts` | Clock trees, post-tree repair at SS, hold repair at FF in both modes |
| `make route`, `make eco`, `make trim`, `make final` | Global and detailed route; the post-route ECO (faster delay cells on register paths near setup failure where hold allows, register leaf and macro clock branch buffers resized to the spread and lead at SS on the routed parasitics, repair under the func constraints at SS and FF, shift-mode hold repair at FF, detailed route of the touched nets around the untouched nets' wires, with a full route as the last fall-back); the trim (cells on paths under 10 ps of setup at SS, timed one corner per session as sign-off times them, turned to their LVT twin of the same footprint, with hold through each checked in both modes at SS and FF); fill, DEF and GDS |
| `make handoff` or `make views` | The hand-off folder `build/pd/handoff/` (see Hand-off) |
| `make check-clocks`, `make clock-path` | Insertion delay and skew of every tree, and at SS the register spread and macro leads; clk_core's path to its latest register, earliest macro pin and median register, stage by stage |
| `make image-units`, `make image-tree`, `make report-pins` | Pictures of the final layout by unit and of the clk_core tree, and the pin map |
| `make signoff` | All of the above from a clean checkout, then the sign-off command and our own checks on the final database, one line each in `build/signoff/summary.txt` |
| `make ci-flow` | The flow through placement with its checks (unconstrained endpoints, constraints that match nothing, macros, supplies, floorplan rules) |
| `make xreset` | Four-state reset simulation of the RTL in Icarus |
| `make reset-crossing` | Reset-crossing check of the RTL in Yosys |
| `make scan-shift` | Shift simulation of every scan chain of the placed netlist |
| `make ci` | All of the CI checks below |

The test command is `make ci`, which `.ci/run` calls once it has found the tools. It runs the
reference model's tests, the four-state reset simulation and the reset-crossing check, then
`signoff run signoff/loess_h2s.toml --only lock,design,bench,mutants,coverage` side by side with the
flow through placement and its checks, and last `signoff run --early` on the placed database and
the scan shift simulation. The sign-off command runs the testbench's twelve runs on the RTL and
judges mutants and coverage with its own bars, since the configuration sets no mutant or coverage
option, excludes nothing and adds no bench:

* Mutants come from the command's default draw (no `--seed`): 30 over all modules and 20 more in
  control logic (state machines, counters, enables, resets and one-bit outputs). Each inverts or
  sticks one bit of an operator, condition, constant or register, or drops a reset, and one that a
  proof shows to change no output is replaced by another. At least 26 of the 30 and 14 of the 20
  must make a run fail or hang.
* Coverage counts the RTL's lines and branches over all twelve runs, and each must reach 90%.

The results are the coverage and mutant rows of the table above. The two survivors of the default
draw are explained in LOESS-H2S verification, section Results.

`make signoff` runs these own checks after the sign-off command, for what it does not measure:

| Check | Command | Limit |
|---|---|---|
| Insertion delay and skew by domain, both modes, SS and FF, on the extracted parasitics; register spread and macro leads at SS | `make check-clocks` | 350 ps (clk_cfg 420 ps from the clk_core port), 80 ps; 40 ps; 30 to 40 ps |
| Hold buffers by domain pair, macro and scan chain | `make hold-report` | under 10% of standard-cell area |
| SLVT share | `make check-vt` | at most 35% of cells |
| Utilization, die and core area | `make check-utilization` | reported against the 53% start |
| Shift-mode hold at FF by scan chain | `make shift-hold` | no negative slack |
| Unclocked registers, constraints, placement and supplies of the final database | `flow/check_flow.tcl` | none |
| Floorplan and scan rules | `make check-floorplan` | none broken |
| Four-state reset simulation | `make xreset` | no control output unknown |
| Reset crossings of the RTL | `make reset-crossing` | no multi-bit register takes an asynchronously asserted reset as data without being cleared by it |
| Scan shift through every chain of the final netlist | `make scan-shift-final` | every chain flushes |
| Post-route ECO applied or not needed | the `eco` line of `make signoff`, from `build/pd/9_eco_status.txt` | no `not applied` |

The SDCs set no clock-path slew limit; the sign-off command's clocks check measures the slew at every
clock pin against its own 60 ps, so no own script repeats it. Each own check was seen to
fail once on a bad input (`tests/faults/README.rst` and the verification page).

Tools: `signoff` (the sign-off command, which judges the design in `signoff/loess_h2s.toml`), Yosys
with read_slang, OpenROAD, Verilator, Icarus Verilog 13, KLayout, Python 3, GNU make, and the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`, used where it lies.

## Contents

| Folder | Holds |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Self-checking testbench, twelve runs, and the register-file models |
| `model/` | Python reference model and its tests |
| `constraints/` | Sign-off SDCs for `func` and `shift`, and the flow SDC |
| `flow/` | Stage scripts and checks |
| `signoff/` | Sign-off configuration, locked limits and the open items |
| `doc/` | Specification, interface, integration notes and design review |
| `runs/` | Runs table, records and pictures |
| `tests/` | Test inputs and the reset and scan simulations |
