==========================================
p06: clock-gate test enables in the tree
==========================================

1. Run
======

Commit 73e5a3a moves the 212 clock gates' test enables from the scan_en port
buffer's net into the scan enable tree of p05. Only the placement stage's
inputs changed, so ``make place`` left synthesis and the floorplan of p05 as
they were and ran the placement steps alone::

   make place
   make flow-report
   sh scripts/check_targets.tcl

2. Results
==========

The run is compared with p05 in the following table.

=========================  ==============  ==============
Item                       p05             p06
=========================  ==============  ==============
Pins on scan_en's net      217             5
Cells after placement      80,627          80,627
Utilization                56.6%           56.6%
Slow setup WNS             -6.4 ps         -4.6 ps
Slow setup TNS             -32.7 ps        -15.5 ps
Failing endpoints          14              7
Fast hold WNS (ideal)      0.9 ps          0.9 ps
Runtime                    15 min 11 s     9 min 33 s (placement only)
=========================  ==============  ==============

The failing endpoints are again the level-2 walk cache's valid flops, behind
the same 38-point path from ``u_walker.g_cache[2].u_cache.stage_c[35]``. The
largest signal net left has 118 pins. The check script passed all targets.

3. Not checked
==============

The early sign-off run was not repeated for this database. Clocks are ideal
and nothing is routed.
