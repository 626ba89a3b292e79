e1: ECO stage on the routed database of run f1
==============================================

Run e1 is the ECO stage of commit 8e7669b (``flow/eco.tcl`` and the flow SDC of that commit) on
the routed database and parasitics of run f1. It asked whether routing the nets of the cells that
abut each new cell again avoids DRT-1231, which stopped run f1's ECO. It was started by hand with
``RESULT_DIR`` pointing at a folder that held links to f1's ``8_route.odb`` and ``8_route.spef``.

Repair
------

With the flow SDC's new scan-input hold margin (50 ps earlier than func), the extracted layout
read:

.. code-block:: text

   slow  max  WNS     13.4 ps TNS        0.0 ps failing      0
   slow  min  WNS    -52.4 ps TNS     -132.6 ps failing     11
   fast  max  WNS    170.4 ps TNS        0.0 ps failing      0
   fast  min  WNS    -57.1 ps TNS     -512.8 ps failing     48

The repair put in 4 slew buffers and 487 hold buffers for 478 endpoints:

.. code-block:: text

   ECO: 491 new or resized cells, 5109 cells with their neighbours, 9418 nets routed again

Detailed route
--------------

.. code-block:: text

   0th pass   26 min 55 s   13,254 violations
   1st pass   28 min 55 s      825 violations
   2nd pass   [ERROR DRT-1231] Pin g_link\[2\].u_line_buffer.g_bank\[1\].u_bank.write_data\[25\]$_DFFE_PP_/SE
              does not have access point
   retry      the nets of that flop lost their wires; 0th pass 31 min 21 s, 14,092 violations

The same scan-enable pin as in run f1 lost its access point, in the same pass, although about ten
times as many nets were routed again around the new cells. The second attempt started the router
over from its 0th pass. The run was then ended by the kernel at 1 h 45 min (signal 9, 26.2 GB
peak), when run f2's detailed route had started beside it.

What it decided
---------------

* Routing the nets of abutting cells again does not prevent DRT-1231 and costs a full detailed
  route; a second attempt costs another. The ECO stage (commit 7707013) routes only the nets of new
  and resized cells again, pads new and resized cells by one site against their neighbours, makes
  one attempt, and writes a status file that ``make signoff`` reads as its ``eco`` line.
* The repair count at 12 ps of margin (478 endpoints) matches run f1's (468), so the flow's
  scan-input margin adds little to the ECO's hold repair.
* Only one detailed route fits in memory at a time on this machine.
