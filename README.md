# LOESS-H2S

LOESS-H2S is the conversion core of an 8K60 HDMI to quad-link 12G-SDI converter, built in ASAP7 for
1.125 GHz at the slow corner (SS, 0.63 V, 100 C). It takes 7680 x 4320 4:2:2 10-bit video from an
HDMI 2.1 receiver at four pixels per 594 MHz cycle, splits it by two-sample interleave into four
3840 x 2160 sub-images in twelve line-buffer SRAMs, and sends each sub-image as one link of 40-bit
words at 297 MHz with its own timing references, line numbers, CRCs, payload ID and ancillary
packets for the HDMI audio and InfoFrames. A 288-bit bus of the frame synchronizer passes through in
exactly three register stages on its own clock. The block is one flat level, `loess_h2s`, with 22
SRAMs, five clocks and the modes `func` and `shift`.

![Placed design, run p3](runs/p3_place.png)

The design is **not signed off**. It is placed, its clock trees are built and it is globally routed
without overflow, but the clk_core tree misses its insertion and skew limits and detailed routing has
not finished. The table gives each target of the specification with the figure measured so far and
the run that gave it (records in `runs/`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 5% OCV, clk_core 888.889 ps | WNS >= 0 | +39.1 ps at placement, ideal clocks | p4, 219d7a6 |
| Setup at SS, other clocks | WNS >= 0 | +160.2 ps worst (clk_pass), placement | p4, 219d7a6 |
| Setup at SS after the clock tree, all clocks | WNS >= 0 | -19.5 ps (1 endpoint) after the tree; -135.3 ps (3 endpoints) at global route | c2, g2 |
| Hold at SS, TT and FF, both modes | WNS >= 0 | +9.7 ps at FF and +10.9 ps at SS after the tree, +8.0 ps at FF at global route, func flow SDC; TT and the shift mode not yet measured on a layout | c2, g2 |
| Placed cells | about 48,000 | 45,635 at placement, 53,665 after the trees and repair | p4, g1 |
| SRAMs | 22 | 22 | p3, 1f2c0cd |
| SLVT share | at most 35% of cells | 8.4% (synthesis) | p3, 1f2c0cd |
| Utilization at start | 53% | 53.8% placed (cells and macros) | p3, 1f2c0cd |
| Input rate of the workload | at least 2.249 Gpixel/s | 2.2501 Gpixel/s | bench `workload`, 017a8b8 |
| RTL coverage | 90% of lines and branches | 99.4% of lines, 99.2% of branches | 017a8b8 |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | 017a8b8 |
| Clock skew per domain, SS | 80 ps | clk_core 98.7 ps (miss); clk_cfg 13.1, clk_hdmi 57.0, clk_sdi 53.2, clk_pass 29.7 ps | c2 |
| Insertion delay, SS | 350 ps, clk_cfg 420 ps | clk_core 442.8 ps mean (miss); clk_cfg 369.6 ps from the clk_core port; others 210 to 218 ps | c2 |
| Hold buffers | under 10% of cell area | 6.63% (5,164 buffers, 527.0 of 7,949.5 um2) | c2 |
| Routing overflow | 0 | 0 at global route | g2 |
| Static IR drop | 3% per rail | not yet measured | |
| Sign-off in both modes at every corner | SIGNOFF PASS | not run: only lock, design, bench, coverage, mutants and the early checks have run | |

Closed so far: the specification and interface, the reference model, the full RTL, the testbench
with every run passing, coverage and mutants above their bars, the constraints of both modes, and the
flow through placement, which CI runs from a clean checkout. Open: the clk_core tree, which is over
its insertion and skew limits; setup at global route on three endpoints; detailed routing, which has
not converged yet; the GDS and the hand-off views; and every check of the sign-off command beyond
those named above. The RTL is not frozen yet.

## Building

The flow is our own Yosys and OpenROAD Tcl, one script per stage under `flow/`, driven by make.
Each stage saves its database under `build/pd/` and runs again only when the content of one of its
inputs changes.

| Command | Does |
|---|---|
| `make synth` | Synthesis at 888.889 ps with LVT, RVT and SLVT, and the cell count by unit |
| `make floorplan`, `make scan`, `make pdn` | Outline, macros, pins and taps; scan flops swapped in; power grid |
| `make place` | Scan chains and the scan_en tree, timing-driven global placement, detailed placement |
| `make ci-flow` | The flow through placement with its checks (unconstrained endpoints, constraints that match nothing, macros, supplies, floorplan rules) |
| `make xreset` | Four-state reset simulation of the RTL in Icarus |
| `make scan-shift` | Shift simulation of every scan chain of the placed netlist |
| `make ci` | All of the CI checks below |

The test command is `make ci`, which `.ci/run` calls. It runs the reference model's tests, the
four-state reset simulation, `signoff run signoff/loess_h2s.toml --only lock,design,bench`, the flow
through placement with its checks, `signoff run --early` on the placed database, and the scan shift
simulation.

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
