c3 to c9: clk_core tree redesign
=================================

Run f2 routed with the clk_core tree over its limits: at SS on the extracted layout the sinks lay
between 265.0 and 372.1 ps (limit 350), the skew was 107.1 ps (limit 80) and the registers alone
spread over 61.7 ps. Three rounds of tuning (c1, c2, f2) had moved these figures without bringing
them under the limits, so we first measured where the time goes and then changed the tree's
structure. Every attempt ran the tree stage on run f2's placed database (commit 7707013), so the
attempts differ only in the tree.

Where the time goes
-------------------

``make clock-path`` (``flow/clock_path.tcl``) walks back from three sinks to the clk_core port and
gives each stage's wire and cell delay. On run f2's final database with its extracted parasitics,
func mode at SS:

.. list-table:: clk_core path by stage, run f2, SS (ps)
   :header-rows: 1

   * - Sink
     - Arrival
     - Port buffer
     - Trunk
     - Tree buffers
     - Balancing
     - Macro branch
     - Wire
   * - Latest register (``fifo_entry[70]``)
     - 372.1
     - 19.5
     - 20.9
     - 156.7 (7)
     - 109.3 (5)
     -
     - 65.7
   * - Median register (``g_link[3]`` line buffer)
     - 340.8
     - 19.5
     - 20.9
     - 154.8 (7)
     - 90.5 (4)
     -
     - 55.1
   * - Earliest macro pin (ANC queue 0)
     - 265.0
     - 19.5
     - 20.9
     - 63.0 (3)
     - 51.8 (2)
     - 46.1
     - 63.7

The port, the trunk and seven levels of tree buffers with their wires take about 250 ps, which
the limit can afford. The balancing buffers cannot: 90 to 110 ps of them sit on every register
path, two of them right after the root. To see why, run c3 repeated run f2's tree stage with the
arrivals printed before and after balancing. Before balancing, the 4,070 ungated registers lay
between 238 and 314 ps (median 261) and the 4,156 registers behind the four framer clock gates
between 283 and 405 ps (median 317). Each framer gate clocks about 1,000 registers spread over both
bands (``g_link[0]`` over x 43 to 198 um, y 18 to 170 um), and the tree builder gave each gate a
full tree of its own below it. Balancing then delayed the ungated half to the 95th percentile of
all leaves, which the gated trees set at 366 ps.

Attempts
--------

Each attempt was judged with ``make check-clocks`` at SS and FF in both modes, on the tree stage's
database (c4 to c6) or on the stage's final database after hold repair (c7 to c9). The figures
are those of func mode, and shift gave the same clk_core figures.

.. list-table:: clk_core at the tree stage, placement parasitics (ps)
   :header-rows: 1

   * - Run
     - Change
     - SS max
     - SS mean
     - SS skew
     - FF skew
     - Register spread SS
     - Verdict
   * - f2 tree
     - as routed in run f2
     - 378.2
     - 351.4
     - 82.4
     - 70.8
     - 64.2
     - fail
   * - c4
     - each leaf buffer below a gate replaced by a copy of the gate, clocked from the nearest of
       the 16 ungated nets one level above the leaves
     - 404.3
     - 335.1
     - 131.0
     - 98.5
     - 85.0
     - fail
   * - c5
     - each gate's registers split by placement into clusters of at most 20, a copy of the gate
       at each, the copies taken by the tree builder as sinks of the register tree
     - 388.7
     - 278.9
     - 157.4
     - 117.4
     - 155.6
     - fail
   * - c6
     - as c5, clusters also within 30 um
     - 307.8
     - 282.1
     - 76.9
     - 64.9
     - 40.4
     - pass
   * - c7
     - as c6, with a 20 ps balancing step, a 30 ps macro lead and small pads on early macro
       branches
     - 342.0
     - 291.4
     - 94.5
     - 85.9
     - 67.8
     - fail
   * - c8
     - as c7, macro branches climb only onto local nets
     - 312.8
     - 288.3
     - 65.2
     - 60.3
     - 38.6
     - pass
   * - c9
     - as c8, the balancing target taken once
     - 307.4
     - 281.7
     - 69.2
     - 63.7
     - 40.8
     - pass
   * - f3 tree
     - c9 on run f3's placement (commit 545c5f6)
     - 317.4
     - 276.4
     - 82.9
     - 71.7
     - 54.6
     - fail
   * - c10
     - as c9, leaf buffers moved to a branch on their own side of the macro row, on run f3's
       placement
     - 296.8
     - 274.2
     - 63.0
     - 54.0
     - 35.2
     - pass

c4 kept the tree builder's gated trees and swapped their leaf buffers for gate copies. The 156
copies hung on only 16 nets, whose loads and wires then grew, so the ungated registers moved 38 ps
later at the 95th percentile and the gated ones still reached 385 ps before balancing. c5 split
the registers before the tree was built, and the builder then treated the copies like registers.
The body of the tree came together (gated and ungated both 280 to 300 ps after balancing), but
bisection down to 20 registers left some clusters with registers 100 to 180 um apart, and the far
sinks of those clusters took 86 repeaters and reached 408 ps. A variant that let the copies climb
one level up the tree (c5a) came out about 18 ps later at the median and was stopped before repair. c6
also split any cluster wider than 30 um. That gave 310 copies and left three far sinks, and the
tree met its limits at the tree stage.

c7 showed a hazard of the macro branches. With the later lead target, several branches climbed
onto level-1 and level-2 nets of the register tree, which span the die, and each branch's wire then delayed every register below that net. The
registers were 35 ps later at the 95th percentile after the branches than before them. In c8 a
branch climbs only onto a net whose pins lie within 80 um. c8 also showed that the balancing
target, measured again in each pass, crept as the pads of the first pass overshot: the 95th
percentile of the ungated registers went from 294.7 ps before balancing to 305.1 ps after it. In c9 it is taken once.

.. code-block:: text

   Tree: framer clock gates split into 310 copies
   Far sinks: 3 buffers
   slow  setup WNS     15.8 ps TNS        0.0 ps failing      0
   slow  hold  WNS     10.1 ps TNS        0.0 ps failing      0
   hold buffers 4802, 490.1 um2 of 7992.7 um2 cell area (6.13%)

c9 went into the flow at commit 545c5f6, and run f3 started from it. f3's placement came out
different from f2's (clk_core setup +20.2 ps after placement against +37.7), and on it the tree
stage missed the skew limit: 82.9 ps at SS. The latest register, at 317.4 ps, sat behind a leaf
buffer in the south band that the tree builder had hung on a branch in the north band, 32 ps of wire
across the macro row.

.. code-block:: text

   tree          BUFx16f_ASAP7_75t_SL     f_4_14_0_clk_core_regs  243,139      1.7    25.7    250.9
   tree          BUFx16f_ASAP7_75t_SL     _leaf_75_clk_core_regs  203,42      32.2    32.7    315.8

In c10 such a leaf buffer moves to the nearest branch of the same tree and level on its own side
(two of them on f3's placement). Run f3 was stopped in detailed routing, and run f4 started from
commit 34c5ac0 with the change. Run f4's tree came out exactly as c10. Its global route took 20
framer gate enables to -30.3 ps at SS, through a hold repair that answered false hold misses into
clk_cfg (see the global-route stage), so f4 was stopped too, and run f5 started from commit 57f5014
with the same placement and tree.

Result
------

On run f2's placement (c9), at the end of the tree stage:

.. list-table:: clk_core before and after, tree stage (ps)
   :header-rows: 1

   * - Figure
     - Run f2
     - Run c9
     - Limit
   * - Latest sink, SS
     - 378.2
     - 307.4
     - 350
   * - Mean register, SS
     - 351.5
     - 281.8
     -
   * - Skew, SS and FF
     - 82.4, 70.8
     - 69.2, 63.7
     - 80
   * - Register spread, SS
     - 64.2
     - 40.8
     - 40
   * - Macro lead, SS
     - see run f2's record
     - 19.4 to 43.6, 16 of 22 between 29 and 40
     - 30 to 40
   * - Setup and hold after the tree stage, SS
     - -16.1, +9.8
     - +15.8, +10.1
     -
   * - Hold buffers
     - 6.28%
     - 6.13%
     - 10%

On run f3's placement, which runs f4 and f5 repeat, c10 gives the latest sink at 296.8 ps, the skew at
63.0 ps at SS and 54.0 ps at FF, and a register spread of 35.2 and 34.0 ps.

The copies are ICGx5 SLVT cells. The sign-off command's ``equiv`` check passed on a copy of run
f2's final database in which one framer gate had been split in two, before the change went in. The
figures on the routed layout come from run f5.

Open and unchecked
------------------

- All of these figures rest on placement parasitics with clock wires estimated on M5. Run f2's skew
  grew from 82.4 to 107.1 ps between this stage and the extracted layout, mostly through one macro
  branch whose buffer stood about 200 um from its tap. In c9 the longest macro branch stub is 83 um.
- The register spread of c9 (40.8 ps at SS, 45.9 at FF) is just over the plan's 40 ps. c10 is
  within it on f3's placement, but c10 was not run on f2's.
- The tree's figures moved by 14 ps of skew between two placements of the same netlist (c9 and f3),
  so a later change to placement can take the tree over its limits again.
- Three macro branches lead by only 19 to 21 ps, because no local tap near them arrives earlier.
- c5a was stopped before repair, so it has no clock-check figures.
