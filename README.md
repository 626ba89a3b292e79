# LOESS-H2S

LOESS-H2S is the conversion core of an 8K60 HDMI to quad-link 12G-SDI converter, built in ASAP7 for
1.125 GHz at the slow corner (SS, 0.63 V, 100 C). It takes 7680 x 4320 4:2:2 10-bit video from an
HDMI 2.1 receiver at four pixels per 594 MHz cycle, splits it by two-sample interleave into four
3840 x 2160 sub-images in twelve line-buffer SRAMs, and sends each sub-image as one link of 40-bit
words at 297 MHz with its own timing references, line numbers, CRCs, payload ID and ancillary
packets for the HDMI audio and InfoFrames. A 288-bit bus of the frame synchronizer passes through in
exactly three register stages on its own clock. The block is one flat level, `loess_h2s`, with 22
SRAMs, five clocks and the modes `func` and `shift`.

![Routed design, run f2](runs/f2_route.png)

`make signoff` builds the design from a clean checkout to GDS and hand-off views and judges it
(run f2, records in `runs/`). Its sign-off failed only on rows of `signoff/pending` that no longer
failed; with those rows gone, the sign-off command judged the same layout in the project's folder
SIGNOFF PASS (run s2). Our own clock-tree check still fails on clk_core, and that is the one row
left in `signoff/pending`. The table gives each target of the specification with the figure
measured and the run that gave it. Run f2 was built at commit 8e7669b, from global routing at
428ef76 and its ECO stage at 7707013; run s2 judged that build at 5e67a05. Commit 13396ec later
restructured the ECO script's status writing without changing its steps, and was not run to GDS.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off in both modes at every corner | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed (not applicable: frozen, antenna, rebuilt, levels, faults, record) | s2 (f2 layout) |
| Setup at SS, 5% OCV, every clock, both modes | WNS >= 0 | +4.2 ps worst (func, SS); TT +143.5 ps, FF +184.9 ps; shift +2,340.9 ps | f2 |
| Hold at SS, TT and FF, both modes | WNS >= 0 | func +14.0 ps SS, +15.0 ps TT, +9.2 ps FF; shift +12.2 ps SS, +5.6 ps TT, +0.3 ps FF | f2 |
| Placed cells | about 48,000 | 53,026 standard cells besides taps and fill (8,067.6 um2) | f2 |
| SRAMs | 22 | 22 | f2 |
| Die area (goal at RTL freeze) | at most 50,300 um2 | 50,299 um2 (283.122 x 177.66 um) | f2 |
| Utilization at start | 53% | 53.0% of the frozen core at floorplan, 55.54% routed (cells, taps and macros) | f2 |
| SLVT share | at most 35% of cells | 4.65% of cells (5.24% of area) | f2 |
| Clock insertion delay at SS | 350 ps, clk_cfg 420 ps from the clk_core port | clk_core 372.1 ps latest leaf, 340.6 ps mean (miss); clk_cfg 310.0 ps latest from the clk_core port; others 232.6 to 247.6 ps | f2 |
| Clock skew per domain at SS | 80 ps | clk_core 107.1 ps (miss); clk_cfg 16.9, clk_hdmi 64.3, clk_sdi 32.4, clk_pass 51.7 ps | f2 |
| Clock slew | 60 ps (sign-off) | met on every clock pin | f2 |
| Hold buffers | under 10% of cell area | 7.60% (6,004 buffers, 612.7 of 8,067.6 um2) | f2 |
| Shift-mode hold at FF by scan chain | no negative slack | every chain passes, worst +6.7 ps | f2 |
| Routing | no overflow, no violation | 0 overflow at global route (19.37%), 0 violations after detailed route and after the ECO; DRC 0 violations (48,684 markers in rules that stock blocks also break, not judged) | f2 |
| Static IR drop | 3% per rail | 2.14% (15.0 mV), worst rail | f2 |
| Power on the workload | reported | 145.7 mW | f2 |
| Input rate of the workload | at least 2.249 Gpixel/s | 2.2501 Gpixel/s | f2 |
| RTL coverage | 90% of lines and branches | 99.4% of lines, 99.2% of branches | f2 |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | f2 |
| Scan shift through every chain of the final netlist | all 20 flush | all 20 flush (651 cycles) | f2 |

Closed: the specification and interface, the reference model, the full RTL (frozen), the
testbench with every run passing, coverage and mutants above their bars and in CI, the constraints
of both modes, scan insertion with 20 chains that flush on the final netlist, clock trees, global
and detailed routing without violations, the post-route ECO, the power grid within its drop limit,
the GDS, the hand-off views at SS, TT and FF, and `make signoff` from a clean checkout with the own
checks. Setup and hold are met in both modes at every corner.

Open, in `signoff/pending`:

* The clk_core tree is over our own limits: 372.1 ps latest leaf against 350 ps, 107.1 ps skew
  against 80 ps at SS (89.7 ps at FF). Its macro clock pins arrive -0.8 to 75.7 ps before the
  register mean, against the planned 30 to 40 ps, and its registers spread over 61.7 ps against
  40 ps (run f2).

Known weaknesses of the flow, from runs f2 and e1: the ECO stage makes one detailed-route attempt
and, if the router stops (DRT-1231 stopped runs f1 and e1), leaves the routed database as it was and
says so in the summary's `eco` line. The margins are thin: setup +4.2 ps at SS, and in shift mode
hold +0.3 ps at FF on an SDI read-pointer bit into its clk_core synchronizer, which shifts on the one
test clock there, and +5.6 ps at TT on `scan_in[9]`, whose hold repair is held back by its setup
window (run f2).

## RTL freeze

The RTL is frozen as it stands at commit 219d7a6, its last change, and the outline was fixed from
that netlist in commit efeead2. A later change to `rtl/` needs a reason from a report, a review finding or a
failing test, named in its commit. The outline is derived in the specification (Floorplan, Outline)
from the frozen netlist: 6,920.3 um2 of cells and 19,228.6 um2 of macros at 53% utilization and
1.6:1 give a core of 280.962 x 175.5 um and a die of 283.122 x 177.66 um, 50,299 um2. The die area
is a goal of the sign-off configuration (`die_area_um2` at most 50,300).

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
| `make route`, `make eco`, `make final` | Global and detailed route, the post-route ECO, fill, DEF and GDS |
| `make views` | LEF, Liberty at SS, TT and FF (one session each, without the SDC's driving cell), netlist, SPEF per corner and the SDCs of both modes |
| `make signoff` | All of the above from a clean checkout, then the sign-off command and our own checks on the final database, one line each in `build/signoff/summary.txt` |
| `make ci-flow` | The flow through placement with its checks (unconstrained endpoints, constraints that match nothing, macros, supplies, floorplan rules) |
| `make xreset` | Four-state reset simulation of the RTL in Icarus |
| `make scan-shift` | Shift simulation of every scan chain of the placed netlist |
| `make ci` | All of the CI checks below |

The test command is `make ci`, which `.ci/run` calls. It runs the reference model's tests, the
four-state reset simulation, `signoff run signoff/loess_h2s.toml --only lock,design,bench`, the flow
through placement with its checks, `signoff run --early` on the placed database, and the scan shift
simulation.

`make signoff` runs these own checks after the sign-off command, for what it does not measure:

| Check | Command | Limit |
|---|---|---|
| Insertion delay and skew by domain, both modes, SS and FF, on the extracted parasitics | `make check-clocks` | 350 ps (clk_cfg 420 ps from the clk_core port), 80 ps |
| Hold buffers by domain pair, macro and scan chain | `make hold-report` | under 10% of standard-cell area |
| SLVT share | `make check-vt` | at most 35% of cells |
| Utilization, die and core area | `make check-utilization` | reported against the 53% start |
| Shift-mode hold at FF by scan chain | `make shift-hold` | no negative slack |
| Unclocked registers, constraints, placement and supplies of the final database | `flow/check_flow.tcl` | none |
| Floorplan and scan rules | `make check-floorplan` | none broken |
| Four-state reset simulation | `make xreset` | no control output unknown |
| Scan shift through every chain of the final netlist | `make scan-shift-final` | every chain flushes |
| ECO stage applied or not needed | the `eco` line of `make signoff`, from `build/pd/9_eco_status.txt` | no `not applied` |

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
