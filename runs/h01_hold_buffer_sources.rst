=====================================================================
h01: where run r02's hold buffers went, and what the estimate loses
=====================================================================

1. Why
======

Run r02's routed database held 21,479 hold buffers (instances named
``hold*``) among 107,172 placed cells: 11,456 from the repair after the
tree and the rest from the repair at global route, whose repair_timing
took 69 of the stage's 78 minutes. The flow repaired hold to 10 ps above
zero on top of the 8 ps uncertainty everywhere. Before changing the tree,
the chains or the margin, the buffers were traced to the paths they serve
and the flow's estimate was compared with sign-off's extraction.

2. Runs
=======

Three scratch scripts on r02's databases, read back from the build folder
kept from run e07, four threads, not part of the flow:

* Each chain of hold buffers was followed from its driver to its loads
  (odb only, ``5_1_grt.odb``).
* The hold buffers were removed (``remove_buffers``) and every scan input
  was timed at the placement estimate with the flow constraints: hold slack
  (the worse of the slow and fast corners) against the skew between the
  two flops' clock arrivals at the fast corner (``::clock_arrival``).
* Every register data pin, SRAM input and output port was timed at the
  global-route estimate (``estimate_parasitics -global_routing``) and then
  with sign-off's extraction of the routed database (``SS.spef`` and
  ``FF.spef`` from ``signoff run --only parasitics``, kept from run e05),
  the same endpoint in both.

3. Results
==========

Of the 21,479 buffers, 17,902 lay on chains that start at a flop's output,
and 9,961 chains ended at a scan input: the shift paths took most of them.

Shift paths by the skew between their two flops, with the hold buffers
removed (17,460 scan inputs):

=================  ===========  =================  =====================
Skew (fast), ps    Scan inputs  Median slack, ps   Below the 10 ps margin
=================  ===========  =================  =====================
below -20          755          11.0 to 63.9       175
-20 to -10         1,555        11.3               641
-10 to 0           5,412        7.5                3,302
0 to 10            7,393        7.9                4,059
10 to 20           1,576        -18.8              1,560
20 and more        769          -42.4 to -90.9     769
=================  ===========  =================  =====================

Scan inputs fed from a flop on the same clock leaf net: 2,990, median
slack 18.3 ps, none below 10 ps. Fed from another leaf net: 14,470, median
4.0 ps, 10,506 below 10 ps. The flops of a leaf share their last tree
buffer, so only the paths between leaves carry the timing derate on two
branches and the leaves' skew. The chains, stitched by location before the
tree exists, changed leaf 14,538 times.

Loss of hold slack from the global-route estimate to sign-off's
extraction, over the 3,443 endpoints that repair had left between 8 and
14 ps:

===========  ==========================
Margin, ps   Endpoints losing more
===========  ==========================
5            7.6%
8            3.8%
10           1.8%
12           0.5%
===========  ==========================

By kind, over endpoints below 40 ps at the estimate, the loss at the 1st
and 5th percentile was 9.9 and 4.9 ps on scan inputs, 13.0 and 8.9 ps on
data inputs and 9.8 and 6.2 ps on SRAM inputs; the worst, 26.6 ps, on a
scan input. Output ports were not compared (their slack was read without
the sign-off driver and load), and the typical corner was not timed.

4. What followed
================

* The chains are reordered after the tree so that they visit each clock
  leaf's flops together (``flow/scan_reorder.tcl``). On r02's tree it cut
  the leaf changes from 14,538 to 3,264.
* The hold margin is 8 ps, from the table above: about 4% of the repaired
  endpoints are left to the routed repair.
* On run r02's placement, a trial of the new tree stage (scratch, four
  threads) found 4,026 endpoints below the margin after the tree and put
  in 5,271 hold buffers, against 12,051 endpoints and 11,456 buffers in
  r02.
