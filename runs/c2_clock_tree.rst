c2: second clock trees
======================

The second tree run rebalances the clk_core registers and its macro branches. Against run c1 at SS
(``check_clocks_func_slow.txt``, ps from the port):

.. list-table::
   :header-rows: 1

   * - clk_core
     - Limit
     - c1
     - c2
   * - Mean insertion
     - 350
     - 530.3
     - 442.8
   * - Skew, registers and macros
     - 80
     - 155.5
     - 98.7
   * - Register spread
     - 40 (plan)
     - 108.4
     - 60.5
   * - Macro lead over the register mean
     - 30 to 40 (plan)
     - -32.0 to +121.3
     - +6.1 to +57.4
   * - Hold buffers, share of cell area
     - 10%
     - 8.52%
     - 6.63%

clk_core still misses both limits, at SS and at FF (322.7 ps mean and 112.5 ps skew at FF). The other
four trees pass in both modes and both corners, and clk_cfg arrives 369.6 ps after the clk_core port
at SS. Timing after the tree and repair:

.. code-block:: text

   slow  setup WNS    -19.5 ps TNS      -19.5 ps failing      1
   slow  hold  WNS     10.9 ps TNS        0.0 ps failing      0
   before: fast  hold  WNS    -88.1 ps TNS   -16768.3 ps failing   1519
   after:  fast  hold  WNS      9.7 ps TNS        0.0 ps failing      0
   hold buffers 5164, 527.0 um2 of 7949.5 um2 cell area (6.63%)

Global routing of this database (run g2) again leaves no overflow (19.16% of resources used), with
setup at -135.3 ps on three endpoints at SS and hold met at FF (+8.0 ps):

.. code-block:: text

   slow  max  WNS   -135.3 ps TNS     -367.9 ps failing      3
   slow  min  WNS     12.9 ps TNS        0.0 ps failing      0
   fast  max  WNS    142.8 ps TNS        0.0 ps failing      0
   fast  min  WNS      8.0 ps TNS        0.0 ps failing      0

Detailed routing of g2 was started. Its first run on the c1 database was stopped after its first
optimization iteration, with 15,155 violations after iteration 0 and 11,061 partway through
iteration 1, once the c2 database superseded it.
