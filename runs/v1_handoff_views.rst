v1: hand-off views on run f2's database
=======================================

Run v1 tries the hand-off scripts of ``make handoff`` on the routed database of run f2
(``final.odb``, ``final.gds``, ``9_eco.spef`` and ``5_place_chains.txt`` of its build, made at
commits 8e7669b, 428ef76 and 7707013). Every figure here is of run f2's layout. The views that go
to chip integration will come from run f5's build, which was not finished when this record was
written.

There were three make runs. The first two, at commits 545c5f6 and 34c5ac0 (728d679 when the
steps were first tried by hand), gave the first version of the timing models. The last,
``make -j 2 handoff-views RUN_NAME=v2`` at commit 57f5014, rebuilt the models, the constraints,
the timing tables, the model checks and the hold report after the changes below. It kept the GDS,
abstract and netlist of the first run. The ``flow/handoff*`` files and the Makefile's hand-off
section were not yet committed in any of them, and none of those commits changed a file that the
hand-off reads.

The work folder held only the four files of run f2, so ``make handoff`` there would have rebuilt
the whole flow (``make -n handoff`` lists it from synthesis on). The views were built with
``make -j 2 handoff-views``, which reads the final database as it stands, after
``make -n handoff-views`` had listed no flow stage. The old views stage and its script
``flow/views.tcl`` are gone, and ``make views`` now builds the hand-off.

Views
-----

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``loess_h2s.gds``
     - Copy of ``final.gds``
   * - ``loess_h2s.lef``
     - Abstract: 1,017 signal pins on M4 (east, west) and M5 (north, south), VDD and VSS on the
       13 M9 straps each, one obstruction over the block on M1 to M8
   * - ``loess_h2s.v``
     - Netlist without taps, fill and decap
   * - ``loess_h2s_{slow,typical,fast}.spef``
     - Parasitics extracted at each corner
   * - ``loess_h2s_{func,shift}_{corner}.lib`` and ``..._early.lib``
     - Timing models, func at SS, TT and FF, shift at SS and FF, late and early arcs
   * - ``loess_h2s_{func,shift}.sdc``
     - Stand-alone constraints of each mode
   * - ``loess_h2s_hold.txt``
     - Hold slack by mode, corner and clock pair, and hold buffers by domain pair, macro and chain
   * - ``MANIFEST.txt``
     - Every file with its content, run name and commit

The abstract writer covered every occupied layer with an obstruction, M9 and the implant layers
too, which hid the M9 supply pins from the parent. The abstract step now writes one obstruction
over M1 to M8 (M8 holds the block's mesh, which is no pin) and leaves M9 to the supply pins.

Abstract read-back
------------------

``flow/handoff_lef.tcl`` reads the kit's technology LEF and then the abstract in a fresh session, and
fails on any warning or error of the reader, on a pin without a shape, a missing supply pin or a
layer of M1 to M7 without an obstruction. It passed on the abstract:

.. code-block:: text

   layer side       pins
   M4 east           162
   M4 west           119
   M5 north          288
   M5 south          448
   VDD: 13 shapes on M9
   VSS: 13 shapes on M9
   Obstructions: M1 M2 M3 M4 M5 M6 M7 M8

On a copy with ``cfg_araddr[10]`` on layer ``M55`` it failed with exit code 1:

.. code-block:: text

   FAIL [WARNING ODB-0176] error: undefined layer (M55) referenced
   FAIL pin cfg_araddr[10] has no shape
   [ERROR FLW-0091] 2 problems in the abstract .../bad_layer.lef

Constraints
-----------

Each SDC is ``write_sdc`` of the timer after the sign-off constraints were read on the final
database with the three corners and their parasitics loaded. Every exception gets the comment lines
above it in ``constraints/`` (the reasons are collected while the constraints are read, so that
each written statement finds its own), and a statement without one stops the step. ``write_sdc``
merges the four hold false paths between the asynchronous clocks into two statements; each then
carries the reasons of the pairs it covers. Port delays keep their reference register
(``-reference_pin``), which is how the constraints count from the mean clock arrival. The shift SDC
does not hold ``scan_en``: held at 1 it stops the test clock at every clock gate in OpenSTA, which
hides the gated chains and ``scan_en``'s own paths from a parent.

The read-back loads each SDC alone in a fresh session on the final database and compares the worst
setup and hold slack of every clock pair at SS, TT and FF with those of the sign-off constraints
(``constraints/shift.sdc`` with ``scan_en`` released for shift). Every row was equal within
0.01 ps: 72 rows in func, 12 in shift (one test clock). The last make run wrote the same slack
tables, line for line. The worst rows:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - +4.65 ps (``scan_in[6]``)
     - +13.98 ps
     - +14.67 ps
     - +9.24 ps
   * - shift
     - +1,956.28 ps (``scan_en``)
     - +13.98 ps
     - +16.36 ps
     - +0.27 ps

In func these are within 0.5 ps of run f2's sign-off (setup +4.2 ps, hold +14.0, +15.0 and
+9.2 ps). In shift, sign-off had +12.2, +5.6 (``scan_in[9]``) and +0.3 ps. The hand-off reads its
own extracted parasitics, picks the reference registers with three corners loaded (the scan inputs'
hold moves with that choice), and times shift with ``scan_en`` released. A copy of the func SDC with the
setup uncertainty of clk_pass at 25 instead of 30 ps failed the read-back:

.. code-block:: text

   FAIL fast setup clk_pass clk_pass: 230.11 ps as signed off, 235.11 ps read back
   FAIL slow setup clk_pass clk_pass: 14.37 ps as signed off, 19.37 ps read back
   FAIL typical setup clk_pass clk_pass: 169.13 ps as signed off, 174.13 ps read back
   [ERROR FLW-0083] 3 clock pairs differ between constraints/func.sdc and the hand-off SDC

With several corners loaded, OpenSTA took the early arrival of clk_cfg's source path (clk_core
port buffer, divider, clock mux) at SS with the FF corner's delays: 77.5 ps at the mux output,
against a late arrival of 176.8 ps there, and a common-path credit of 99.3 ps instead of 25.5 ps on
the AXI ports. The read-back compares like with like, so it is not affected, but the hold table and
the block's side of the model check below come from one session per mode and corner.

Timing models
-------------

``write_timing_model`` alone, as the old views stage used it, gave models that differed from the
block in five ways:

* ``set_drive 0`` does not remove a driving cell once set, so every arc carried the BUFx4 driver
  of the SDC (66.5 ps into ``hdmi_vsync`` at SS) and the clock ports' driver, which a parent adds
  again.
* The writer removes the derates, so every setup and hold arc was nominal, about 5% of the data
  and clock delay optimistic.
* Outputs carry one clock-to-output, the late one, which the parent also uses for hold.
* It relates ports only to clocks defined on ports, so the AXI ports and chains 14 and 15
  (clk_cfg) had no arcs at all, and ``cfg_clk`` had an arc from itself.
* VDD and VSS were signal inputs, which the netlist does not have.

The model step now holds the driving cells back while the writer runs, so that the writer's own
arcs (the clock-tree arcs and the output tables that are moved later) start at the ports. It then
applies them and reads each port's arrival and slack from the timer with the whole environment of
the constraints: driving cells on data and clock ports, derates, no uncertainty and no common-path
credit. ``flow/handoff_liberty.py`` writes a late library (``-max``) and an early one (``-min``)
from those figures, less what a parent's own driving cell adds at the model's pins. That delay is
timed in OpenSTA with the constraints' driving cell and derates driving the model's pin
capacitance, as a parent's timer sees it. A setup arc is moved by the data pin's late delay and
the clock pin's early one, a hold arc by the data pin's early delay and the clock pin's late one,
and a clock-to-output by the clock pin's delay. ``cfg_clk`` is related to ``clk_core`` with
clk_cfg's late latency at the output buffer that drives the port, less the late delay of
``clk_core``'s driving cell (540.6 less 5.3, 535.3 ps at SS), in both libraries. The AXI ports and
the clk_cfg chains are related to ``cfg_clk``. VDD and VSS are supply pins. Inputs held by case
analysis (``scan_en`` and ``scan_mode`` in func, ``scan_mode`` in shift) and unconnected ones
(``cfg_araddr[1:0]`` and ``cfg_awaddr[1:0]``) get no arcs. The arcs carry the block's own OCV, so
the parent takes no further derate on the model instance.

The first version of the models read the arcs with the driving cells removed, and differed from
the block by up to 13.6 ps. The causes were found by reading the worst path of each interface
stage by stage (``report_checks -format full_clock_expanded``) in the block with the hand-off SDC,
in the model session and in the wrapper of the model check. At ``hdmi_vsync`` (SS, func):

.. code-block:: text

   block, driving cell into the extracted net
        1   21.997  101.468   66.484  953.295 ^ hdmi_vsync (in)
                    165.240    0.000  953.295 ^ input178/A (BUFx2_ASAP7_75t_L)
   model session, no driving cell
        1   21.997    0.000   36.948  908.698 v hdmi_vsync (in)
                    111.546    0.000  908.698 v input178/A (BUFx2_ASAP7_75t_L)
   wrapper, the parent's driving cell into the model's pin
        1   21.997   86.971   41.521  928.332 ^ hdmi_vsync (in)

The arc carried the net's delay from an ideal source (36.9 ps) and the parent added its driving
cell into the lumped 22.0 fF (41.5 ps), 78.4 ps where the block has 66.5 ps, because the net's
resistance shields the driver from part of its capacitance. The input buffer behind it saw 112 ps
of slew instead of 165 ps. On the clock side the port had no slew in the model session, so the
first tree buffer was faster there:

.. code-block:: text

   block          clk_hdmi (in)  9.828 ps, slew 26.1 ps   clk_hdmi_port_buffer/Y  +20.899 ps
   model session  clk_hdmi (in)  0.850 ps, slew 0        clk_hdmi_port_buffer/Y  +15.520 ps

That 5.4 ps made input setup arcs pessimistic and clock-to-output optimistic, the 4.8 ps of the
outputs' setup at SS. The AXI outputs had 1.0 ps more from the model check itself, which took the
delay of ``clk_core``'s driving cell from the block (3.76 ps early) where the wrapper's own was
4.80 ps. The check now takes the wrapper's figure. The shift holds at SS (scan outputs -7.0 ps,
pass-through inputs -4.7 ps) were not traced separately. With the fix they are -0.01 and 0.00 ps,
so they came from the same treatment of the ports.

Model check
-----------

``flow/handoff_model.py`` is now a step of ``make handoff``, one per model. It puts the model into
a wrapper with the block's ports and reads the hand-off SDC in OpenSTA, with each reference
register replaced by its clock arrival in the block and clk_cfg defined on the model's
``cfg_clk``. The block's side is the worst port slack of each interface from the hand-off SDC on
the final database, one session per mode and corner. The step fails when the model is more than
0.5 ps optimistic or more than 5 ps pessimistic on any interface, or when a figure is missing on
either side, and leaves no report then. The models can be exact, and are to 0.01 ps, so 0.5 ps
only covers rounding, and 5 ps is below the smallest hold uncertainty (8 ps). The AXI inputs are
judged against the block's slack without its common-path credit (below).

Model less block (ps), worst port slack of each interface. The AXI inputs are given against the
block's slack with the credit. Against the slack without it, they differ by 0.00 ps at every
corner.

.. list-table::
   :header-rows: 1

   * - Interface
     - Check
     - func SS
     - func TT
     - func FF
     - shift SS
     - shift FF
   * - HDMI inputs
     - setup, hold
     - 0.00, 0.00
     - 0.00, 0.00
     - 0.00, 0.00
     - 0.00, 0.00
     - 0.00, 0.00
   * - SDI outputs
     - setup, hold
     - 0.00, 0.00
     - 0.00, 0.00
     - 0.00, 0.00
     - 0.00, 0.00
     - 0.00, 0.00
   * - AXI inputs
     - setup, hold
     - -25.54, -25.53
     - -17.41, -17.41
     - -12.76, -12.76
     - 0.00, 0.00
     - 0.00, 0.00
   * - AXI outputs
     - setup, hold
     - 0.00, 0.00
     - 0.00, 0.00
     - 0.00, 0.00
     - 0.00, 0.00
     - 0.00, 0.00
   * - Pass-through inputs
     - setup, hold
     - 0.00, 0.00
     - 0.00, 0.00
     - 0.00, 0.00
     - 0.00, 0.00
     - 0.00, 0.00
   * - Pass-through outputs
     - setup, hold
     - 0.00, 0.00
     - 0.00, 0.00
     - 0.00, -0.01
     - 0.00, 0.00
     - 0.00, 0.00
   * - Scan inputs
     - setup, hold
     - 0.00, 0.00
     - 0.00, 0.00
     - 0.00, 0.00
     - 0.00, 0.00
     - 0.00, 0.00
   * - Scan outputs
     - setup, hold
     - 0.00, 0.00
     - 0.00, 0.00
     - 0.00, 0.00
     - 0.00, -0.01
     - 0.00, 0.00

The rows that differed in the first version (ps):

.. list-table::
   :header-rows: 1

   * - Interface, check
     - Mode, corner
     - Block slack
     - First version
     - Now
   * - HDMI inputs, setup
     - func SS
     - 766.79
     - -10.25
     - 0.00
   * - HDMI inputs, setup
     - func FF
     - 839.23
     - -5.66
     - 0.00
   * - HDMI inputs, setup
     - shift SS
     - 2,523.10
     - -13.60
     - 0.00
   * - HDMI inputs, setup
     - shift FF
     - 2,629.69
     - -7.14
     - 0.00
   * - SDI outputs, setup
     - func SS
     - 1,115.22
     - +4.84
     - 0.00
   * - Pass-through outputs, setup
     - func SS
     - 64.63
     - +4.76
     - 0.00
   * - Scan outputs, setup
     - func SS
     - 14.37
     - +4.76
     - 0.00
   * - AXI outputs, setup
     - func SS
     - 145.80
     - +5.81
     - 0.00
   * - Scan outputs, hold
     - shift SS
     - 97.49
     - -6.99
     - -0.01
   * - Pass-through inputs, hold
     - shift SS
     - 104.99
     - -4.69
     - 0.00
   * - Pass-through outputs, hold
     - shift FF
     - 0.62
     - -1.11
     - 0.00

The step was seen to fail twice on a copy of the func SS late library with the setup arcs of
``hdmi_vsync`` moved by 20 ps, with exit code 1 from the script and 2 from make, which removed the
report:

.. code-block:: text

   +20 ps:  hdmi_inputs   setup      766.79     766.79     746.79     -20.00     -20.00  FAIL
   -20 ps:  hdmi_inputs   setup      766.79     766.79     774.63       7.84       7.84  FAIL
   FAIL 1 interface checks of the func slow model are outside the tolerance, see ...

(at -20 ps another HDMI port becomes the worst, at +7.8 ps). Without the table of driving-cell
delays the script stopped with exit code 1 (``FileNotFoundError``). The Liberty writer stopped
with ``FAIL sta stopped timing the driving cells`` while its OpenSTA run was being written, when
that run crashed.

What the model cannot carry:

* The AXI inputs count from a clk_cfg register, and the block removes the common-path pessimism
  between it and the capturing register (25.5 ps at SS, 17.4 at TT, 12.8 at FF). The model's
  ``cfg_clk`` has one arrival and cannot give that credit, so it is pessimistic there by that
  much. Without the credit the AXI inputs hold by -0.25 ps at FF, with the 0 ps minimum input
  delay of the constraints. A parent's AXI master shares the block's clk_cfg source path up to
  the ``cfg_clk`` branch, so its flat timing would get back part of the credit.
* The arcs are exact for a parent that drives every input with the constraints' driving cell
  (BUFx4_ASAP7_75t_R, input transition 0) and loads every output with 10 fF. A parent with
  another driver times it into the lumped pin capacitance, while the arc keeps what the BUFx4
  gives into the extracted net beyond that: at ``hdmi_vsync`` at SS the BUFx4 takes 66.5 ps into
  the net and 41.5 ps into 22.0 fF, so 25.0 ps of the net stays in the arc. The input slew the
  block saw is in the scalar arcs too. The model check drives the wrapper as the constraints do,
  so it cannot see this. Timed once by hand at SS in func, with another cell on every data input
  of both the block and the wrapper (clock ports as in the constraints), the model was off by:

  .. list-table::
     :header-rows: 1

     * - Data-input driver
       - Input setup
       - Input hold
       - Outputs
     * - BUFx2_ASAP7_75t_R
       - -0.95 to +0.34 ps
       - -1.44 to +1.35 ps
       - 0.00 ps
     * - BUFx12f_ASAP7_75t_R
       - -2.28 to +1.53 ps
       - +1.80 to +3.97 ps
       - 0.00 ps

  A strong driver thus makes the input hold arcs optimistic by up to 4.0 ps (HDMI inputs).
* Outputs keep the writer's load slope around the 10 fF at which they are exact.

Hold report
-----------

``loess_h2s_hold.txt`` gives each clock pair's worst hold path with the hand-off SDC and
parasitics, one session per mode and corner, and the hold-buffer report of
``flow/report_hold_buffers.tcl`` on the final database (6,004 buffers, 612.74 of 8,067.62 um2,
7.60%, as in run f2). The worst pairs are those of the read-back above. The hand-off takes that
report from ``make hold-report HOLD_DB=build/pd/final.odb``, which writes ``build/pd/hold_buffers.txt``,
and keeps a copy in ``checks``. Sign-off's hold part now asks make for that copy, which the views
have already made, so ``make signoff`` runs the report (23 to 24 minutes) once. In the last make run the
copy was built by that rule, and ``make -q`` then found it up to date.

Sessions
--------

Times of the last make run (``make -j 2``, four threads per session), in which the hold-buffer
report ran beside all the others. The abstract is from the first run.

.. list-table::
   :header-rows: 1

   * - Session
     - Time
     - Peak memory
   * - Abstract and netlist
     - 8 s
     - 0.5 GB
   * - Model and parasitics, func SS, TT, FF
     - 120, 108, 121 s
     - 1.2 GB
   * - Model, shift SS, FF
     - 88, 77 s
     - 1.1 GB
   * - Driving cells and model check in OpenSTA, each model
     - under 2 s each
     - small
   * - SDC written, func, shift (three corners)
     - 185, 157 s
     - 2.4 GB
   * - SDC read back, func, shift (three corners)
     - 138, 128 s
     - 2.3 GB
   * - Timing with the hand-off SDC, six modes and corners
     - 45 to 55 s each
     - 1.0 GB
   * - Hold buffers (``make hold-report``)
     - 1,441 s
     - 1.1 GB
   * - Whole make run
     - 1,443 s
     -

What failed or went unchecked
-----------------------------

* The models agree with the block only for the constraints' driving cell and load. With a
  BUFx12f on the data inputs the input hold arcs are up to 4.0 ps optimistic (timed once by hand,
  SS func only), and the model check cannot show it.
* The AXI inputs are up to 25.5 ps pessimistic at SS, for want of the block's common-path credit.
  Without it they hold by -0.25 ps at FF.
* The model check compares the worst port of each interface only, not every port.
* The added output arcs (AXI outputs, ``cfg_clk``) are scalars without a transition, so OpenSTA
  warns (STA-1210) and gives the parent's receivers no slew from them. Arcs related to the output
  ``cfg_clk`` give STA-1212 warnings in OpenSTA.
* A parent that drives all four clock ports of the shift model from different trees sees each
  shift arc on all four pins, which is right only when they arrive together.
* The reset inputs keep the writer's own setup arcs, which are nominal and without driving cell.
* The manifest step was seen to fail on an undescribed file (``FAIL no description for ...``) and
  the hold-report step on a missing timing table (``FAIL .../loess_h2s_shift_slow_timing.txt not
  found``), both with exit code 1.
* ``make handoff`` itself was not run, since the work folder has no flow stages; only
  ``make handoff-views`` was. ``make signoff`` was not run, so its single run of the hold-buffer
  report was seen only through ``make -q`` on the copy.
