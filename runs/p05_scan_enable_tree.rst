===================================================
p05: scan enable tree and skipped stage metrics
===================================================

1. Run
======

The netlist was that of p03 (RTL of commit 03fde78, same sums of every RTL
file). Two flow changes were in: the stage metrics that p04 found to cost
2.5 minutes a stage were skipped (``SKIP_REPORT_METRICS = 1``), and the scan
stitch gave scan_en a buffer tree of its own. The functional SDC holds
scan_en by case analysis, so placement repair had left its port buffer
driving all 17,600 SE pins on one net, which the router flagged (GRT-0281)
in the clock-tree trial c01. The stitch now splits the SE pins by location
into groups of at most 24, each behind a BUFx4 at the group's centre, level
by level. The commands were::

   make place
   make flow-report
   sh scripts/check_targets.tcl
   signoff run signoff/oeiras_iommu.toml --early \
      build/flow/results/asap7/oeiras_iommu/base/3_place.odb -j 8 --out build/flow/signoff_early_p05

The hook's own line was::

   [INFO FLW-0948] Scan enable tree: 1092 buffers in 3 levels.

In this run the 212 clock gates' test enables stayed on the port buffer's
net. Commit 73e5a3a puts them into the tree as well.

2. Results
==========

The run is compared with p03, on the same netlist, in the following table.

=========================  ==============  ==============
Item                       p03             p05
=========================  ==============  ==============
Cells after placement      79,535          80,627
Cell area                  12,855 um2      12,966 um2
Utilization                56.4%           56.6%
Slow setup WNS             -4.6 ps         -6.4 ps
Slow setup TNS             -13.4 ps        -32.7 ps
Failing endpoints          4               14
Fast hold WNS (ideal)      0.9 ps          0.9 ps
Runtime                    22 min 17 s     15 min 11 s
=========================  ==============  ==============

The 1,092 buffers account for the added cells. The floorplan stage fell from
1 min 53 s to 26 s, resizing from 3 min 43 s to 1 min 6 s and detailed
placement from 3 min 14 s to 1 min 24 s. Global placement, 7 min 22 s, is now
half of the run. The check script passed all targets, and the early sign-off
run passed lock, placement, exceptions, constrained and sdc.

Every failing endpoint is in the level-2 walk cache. The worst path runs
from the read stage through 16 gates of compare and update logic to a valid
flop, with no long wire in it::

   103.1  103.1 v u_walker.g_cache[2].u_cache.stage_c[35]$_SDFF_PN0_/QN (SDFHx2_ASAP7_75t_R)
    54.8  157.8 v place13968/Y (BUFx10_ASAP7_75t_L)      fanout 52
    80.6  787.0 ^ _125983_/Y (AO21x2_ASAP7_75t_R)
    16.2  948.2 ^ _127526_/Y (AO21x1_ASAP7_75t_SL)
          948.2   data arrival time
          -6.4    slack (VIOLATED)

3. Not checked
==============

Slack moved by 2 ps of WNS and 19 ps of TNS on the same netlist, which is
within the spread that placement alone gives here, so the tree is not judged
to cost timing. The slew and capacitance of the tree's nets were not
reported, because case analysis hides them from the timer.
