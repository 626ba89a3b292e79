c1: first clock trees
=====================

The first clock-tree run (commit 4430af4, ``make cts``) builds the trees with SLVT buffers and clock
wires estimated on M5, hangs the macro clock pins on branches of their own, clocks the clk_cfg
divider from the root buffer at the clk_core port, and repairs setup and hold at SS and FF, each
corner in a session of its own. The trees of clk_cfg, clk_hdmi, clk_sdi and clk_pass meet their
limits. The clk_core tree does not (``check_clocks_func_slow.txt``, SS, ps from the port):

.. code-block:: text

   domain      regs macros     min     max    mean    skew ins_lim skew_lim  verdict
   clk_core    8226     22   409.2   564.7   530.3   155.5   350.0    80.0  FAIL
             registers: min 456.3 max 564.7 mean 530.5 spread 108.4
   clk_cfg      755      0   372.4   385.5   378.1    13.1   420.0    80.0  pass
   clk_hdmi     553      2   169.2   203.1   193.3    33.9   350.0    80.0  pass
   clk_sdi      561      4   157.9   206.3   199.2    48.4   350.0    80.0  pass
   clk_pass     864      0   187.7   210.3   199.2    22.6   350.0    80.0  pass

The clk_core registers spread over 108 ps against the planned 40 ps, and the macro clock pins lead
the register mean by -32 to +121 ps against the planned 30 to 40 ps. clk_cfg meets 420 ps from the
clk_core port (378 ps), which confirms the early tap of finding R8.

Timing after the tree and its repair:

.. code-block:: text

   slow  setup WNS    -22.2 ps TNS      -22.2 ps failing      1
   slow  hold  WNS     14.3 ps TNS        0.0 ps failing      0
   before: fast  hold  WNS   -141.5 ps TNS   -38054.4 ps failing   2486
   after:  fast  hold  WNS      9.6 ps TNS        0.0 ps failing      0
   hold buffers 6788, 692.8 um2 of 8128.5 um2 cell area (8.52%)

Hold buffers stay under the 10% budget, but close to it, and much of the fast-corner hold repair
pays for the clk_core spread. The next tree must bring the clk_core registers within 40 ps and the
macro lead into its planned band before routing is judged for sign-off.
