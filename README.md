# LOESS-H2S

LOESS-H2S is the conversion core of an 8K60 HDMI to quad-link 12G-SDI converter, built in ASAP7 for
1.125 GHz at the slow corner (SS, 0.63 V, 100 C). It takes 7680 x 4320 4:2:2 10-bit video from an
HDMI 2.1 receiver at four pixels per 594 MHz cycle, splits it by two-sample interleave into four
3840 x 2160 sub-images in twelve line-buffer SRAMs, and sends each sub-image as one link of 40-bit
words at 297 MHz with its own timing references, line numbers, CRCs, payload ID and ancillary
packets for the HDMI audio and InfoFrames. A 288-bit bus of the frame synchronizer passes through in
exactly three register stages on its own clock. The block is one flat level, `loess_h2s`, with 22
SRAMs, five clocks and the modes `func` and `shift`.

![Routed design, run f1](runs/f1_route.png)

The design is **not signed off**. It is routed to GDS from a clean checkout by `make signoff`
(run f1), and the sign-off command and our own checks have run on it in both modes at every corner.
What they still find is listed in `signoff/pending` with its figure and below. The table gives each
target of the specification with the figure measured and the run that gave it (records in `runs/`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 5% OCV, every clock, both modes | WNS >= 0 | +13.7 ps worst (both modes, SS, TT and FF) | f1 |
| Hold at SS, TT and FF, both modes | WNS >= 0 | func: -7.5 ps at SS (6 endpoints), -5.6 ps at TT (7), -15.7 ps at FF (34); shift: -41.6 ps at SS (6), -32.9 ps at TT (8), -34.3 ps at FF (38), on the routed layout without the ECO's hold repair (miss) | f1 |
| Sign-off in both modes at every corner | SIGNOFF PASS | SIGNOFF FAIL: 24 checks pass; slack (hold), clocks (slew), electrical (2 pins) and record fail, every miss listed in `signoff/pending`; lock was not applicable in the clone's folder (it passed in run s1) | f1 |
| Placed cells | about 48,000 | 52,632 standard cells besides taps and fill (8,026.1 um2) | f1 |
| SRAMs | 22 | 22 | f1 |
| Die area (goal at RTL freeze) | at most 50,300 um2 | 50,299 um2 (283.122 x 177.66 um) | f1 |
| Utilization at start | 53% | 53.0% of the frozen core at floorplan, 55.5% routed (cells, taps and macros) | f1 |
| SLVT share | at most 35% of cells | 4.67% of cells (5.24% of area) | f1 |
| Clock insertion delay at SS | 350 ps, clk_cfg 420 ps from the clk_core port | clk_core 381.5 ps latest leaf, 344.3 ps mean (miss); clk_cfg 311.9 ps from the clk_core port; others 213 to 246 ps | f1 |
| Clock skew per domain at SS | 80 ps | clk_core 106.6 ps (miss); clk_cfg 18.1, clk_hdmi 44.6, clk_sdi 33.6, clk_pass 52.3 ps | f1 |
| Hold buffers | under 10% of cell area | 7.14% (5,619 buffers, 573.5 of 8,026.1 um2) | f1 |
| Routing | no overflow, no violation | 0 overflow at global route (19.35%), 0 violations after detailed route; DRC passes on the 105 windows sampled (48,401 markers in 15 rules that stock blocks also break, not judged) | f1 |
| Static IR drop | 3% per rail | VDD 2.03%, VSS 2.14% | f1 |
| Input rate of the workload | at least 2.249 Gpixel/s | 2.2501 Gpixel/s | f1 |
| RTL coverage | 90% of lines and branches | 99.4% of lines, 99.2% of branches | f1 |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | f1 |
| Scan shift through every chain of the final netlist | all 20 flush | all 20 flush (651 cycles) | f1 |

Closed: the specification and interface, the reference model, the full RTL (frozen), the
testbench with every run passing, coverage and mutants above their bars and in CI, the constraints
of both modes, scan insertion with 20 chains that flush on the final netlist, clock trees, global
and detailed routing without violations, the power grid within its drop limit, the GDS, and `make
signoff` with the own checks. In run f1 the sign-off command passes placement, size, structure,
grid, design, equivalence, RTL match, gate-level simulation, bench, coverage, mutants, crossings,
DRC, LVS, routing, macros, power (145.6 mW on the workload), IR drop, corners, parasitics,
constraints, exceptions, goals and the SDC checks. Setup is met in both modes at every corner.

Open, each with its figure in `signoff/pending`:

* The ECO stage stops in its detailed route with DRT-1231 (a pin that the router gives no access
  point). `make signoff` from a clean checkout therefore stops there, and run f1 was judged on its
  routed database, finished by hand, without the ECO's hold repair. Hold misses of up to 15.7 ps in
  `func` and 41.6 ps in `shift` remain, and the shift-mode hold by chain fails on six chains.
* The clk_core tree is over its limits (381.5 ps latest leaf, 106.6 ps skew at SS), and three
  framer registers see a clock slew of 217.9 ps at TT against 60 ps.
* Two output buffers see 323 ps of slew against 320 ps at SS.
* The hand-off views of run f1 were not written; the view scripts ran last on the previous layout
  (commit 8623f7c), at SS and FF only, not TT.
* `runs/signoff.csv` is not recorded yet, because the only full run of this layout was not built
  by make alone.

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

The SDCs set no clock-path slew limit, so no clock slew script is needed. Each own check was seen to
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
