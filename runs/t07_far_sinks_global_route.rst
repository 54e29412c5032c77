=====================================================================
t07: far clock sinks and long wires, judged to global route
=====================================================================

1. Run
======

A clean clone of commit 9034e62 at four flow threads, beside run s06's
repair and sign-off, taken through the tree stage into global route and
stopped by hand in the global route step's hook::

   FLOW_CORES=4 make route

The commit buffers register clock sinks beyond 40 um of their leaf driver
once more at the end of the tree stage and again at global route
(``flow/clock_leaves.tcl``), and buffers signal wires over 80 um at global
route. Both answer run s06, whose routed repair buffered four clock sinks
95 to 99 um from their tree nets and five long signal nets. At four
threads the placement differs from s06's, so the counts are not s06's.

2. Result
=========

The far-sink rule found few sinks after the moves::

   [INFO FLW-0967] 221 clock sinks lie over 40 um from their leaf driver.
   [INFO FLW-0965] Buffered 82 clock leaf nets over 50 ps at the slow corner with 132 buffers; 265 clock pins remain over it.
   [INFO FLW-0971] Buffered 2 clock sinks over 40 um from their driver after the moves, with 2 buffers.
   [INFO FLW-0972] Buffered 1 clock sinks over 40 um from their driver at global route, with 1 buffers.

The wire rule did not serve. At 80 um, repair_design found 1,806 long
wires and put in 2,052 buffers (+1.5% of cell area), and the legalizer
then failed on 73 of them and moved cells up to 48.9 um on its retry::

   [WARNING RSZ-0065] max wire length less than 151u increases wire delays.
   [INFO RSZ-0037] Found 1806 long wires.
   [INFO RSZ-0038] Inserted 2052 buffers in 1811 nets.
   [ERROR DPL-0036] Detailed placement failed.

Moves of that size are what put clock sinks far from their driver, and a
buffer for every wire over 80 um is far more than the five nets that the
routed repair mended. The wire rule was taken out again; the far-sink
rule stays.

3. Not run
==========

The run was stopped before the global route stage's timing repair ended,
so no timing, detailed route or sign-off figure exists for this flow. Only
a whole run shows whether the routed repair still adds cells.
