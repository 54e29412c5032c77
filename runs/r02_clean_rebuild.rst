======================================================================
r02: the routed database rebuilt from a clean checkout on a new machine
======================================================================

1. Run
======

The build machine was replaced between sessions and its build folder was
lost, with the databases of runs p09, e03 and e04. Commit 01f9411 was
rebuilt from an empty build folder, eight threads::

   /usr/bin/time -v make final

from 08:10 to 13:10 UTC: 4 h 59 min 53 s wall time, peak resident memory
40.8 GB (detailed routing). ORFS's own step times, from its log table:

==========================================  ================
Steps                                       Elapsed
==========================================  ================
Synthesis (1_1 to 1_synth)                  2 min 59 s
Floorplan, scan swap, taps, grid (2_1-2_4)  58 s
Placement and scan stitch (3_1 to 3_5)      8 min 26 s
Clock tree and its hooks (4_1)              7 min 45 s
Global route and repair (5_1)               1 h 18 min 23 s
Detailed route (5_2)                        3 h 15 min 13 s
Fill (5_3, 6_1)                             28 s
Final report (6_report)                     4 min 54 s
==========================================  ================

2. Against run p09
==================

Every figure that the flow prints and that p09 recorded came out the same
(p09's flow is the flow of 01f9411 up to the routed database; the thread
count was eight in both):

=========================================  ==============================
Item                                       r02 and p09
=========================================  ==============================
Scan swap                                  17,578 flops, 4 synchronizer flops kept
Clock leaf buffers after the tree          35 nets; 51 pins remain over 50 ps
Port-register gates moved                  8, then 1; worst +65.5 ps
axi_clk delay buffers                      9; -10.9 ps slow, -2.7 ps fast
Hold buffers after the tree                11,456
Global route                               1,083,616 um, no overflow on any layer
Detailed route violations by iteration     43,980, 6,884, 5,243, 183, 8, 0
Routed wire, vias                          902,007 um, 1,189,193 vias
=========================================  ==============================

Sign-off's extraction of the rebuilt database (``signoff run --only
parasitics -D variant=base -j 2``, the first step of ``make eco``) passed
in 472 s. The whole sign-off run was not repeated on it.

3. CI beside it
===============

``.ci/run`` in a fresh clone of 01f9411 with an empty HOME ran beside
``make final``: function checks and flow checks exit 0, 885 s.

4. What the rebuild means for ``make signoff``
==============================================

``make signoff`` from a clean checkout is ``make final`` (5 h on this
machine), the routed repair (3 h 20 min in run e03 with every net routed
again, plus 8 min of extraction), the threshold-voltage repair (9 min plus
10 min of extraction, run e04), the own checks (8 min 30 s) and sign-off
(26 min): about 9 h 40 min, more than one session. It has therefore not
run as one command. The routed repair's ``ECO_ROUTE = changed``, which
routes only the changed nets and the scan-enable tree again, would take
most of the three hours out if its detailed route passes; it was started
on this database as run e05.
