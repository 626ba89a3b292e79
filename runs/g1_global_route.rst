g1: global route on the first trees
===================================

Global routing of the c1 database (``make route``, first step) left no overflow on any layer, with
19% of the routing resources used:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Total          5477625       1053051           19.22%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 706529 um

The congestion map (``g1_congestion.png``) is hottest in the middle of the south band, where the
splitter's write buses fan out to the twelve banks, and along the north band over the framers. The
line-buffer channels and the pass-through corridor carry their nets without overflow.

Timing with global-route parasitics, before and after repair:

.. code-block:: text

   before: slow max WNS -125.8 ps TNS -1425.9 ps failing 29; fast min WNS -41.2 ps failing 63
   after:  slow max WNS -133.7 ps TNS  -157.4 ps failing  2; fast min WNS  -8.0 ps failing  1

Detailed routing was started on this database to learn its convergence, with the clk_core tree
still outside its limits (run c1).
