=====================================================================
s07: make signoff with the fixed outline and the swap-first repair
=====================================================================

1. Run
======

A clean clone of commit e95dbb4 with an empty build folder, fourteen flow
threads, the detailed router under jemalloc, started at 22:22:07 UTC::

   make signoff

Commit e95dbb4 fixes the outline to the plan's core by DIE_AREA and
CORE_AREA (a core of 505.116 x 100.98 um, a die of 509.436 x 105.30 um)
instead of sizing it from the netlist. The flow is otherwise that of
commit 7fa8d26, whose far-sink rule buffers register clock sinks beyond
40 um of their leaf driver again after the tree stage's moves and at
global route.

The run was started again once, between stages. While its detailed route
ran, commit c23e583 changed the routed repair (trial t08,
``runs/t08_routed_repair_swaps_and_patches.rst``): swaps between
threshold-voltage flavours before new cells, and line-end patches at the
windowed route's corner spacings. Its files are inputs of the routed
repair alone, but the running make had read the old ``flow/flow.mk``, so
the clone was moved to c23e583 (``git pull --ff-only``) and the make was
stopped at 01:57:27 UTC, as the final report of the routed base had
begun, and started again at 01:57:39::

   make signoff

The second start found every stage up to the detailed route current by
its content sums and began at the final report. So the databases are
those that a clean ``make signoff`` of c23e583 would build, but the run
took two starts. Trials t08 and t08b (the routed repair on run s06's
routed database) ran at four threads beside the first start's global and
detailed route, which lengthened the detailed route.

2. Stages
=========

The stage times and peak memory are given in the following table, against
run s06.

=======================  ==========  ==========  ==============
Stage                    s07         s06         s07 peak
=======================  ==========  ==========  ==============
Synthesis                3:02        2:56
Floorplan                1:12        1:03
Placement                10:33       14:01
Clock tree               12:08       11:50
Global route             28:21       24:34
Detailed route           2:37:56     1:47:32     37.2 GB
=======================  ==========  ==========  ==============

The floorplan target check passed on the placed database (outline, die
509.436 x 105.300 um, 53,643.6 um2; utilization 57.1% after placement;
aspect 5.002:1). The tree stage found 280 sinks beyond 40 um, and with
the slew rule buffered 55 leaf nets with 79 buffers; after its moves the
far-sink rule found none, nor did it at global route::

   [INFO FLW-0967] 280 clock sinks lie over 40 um from their leaf driver.
   [INFO FLW-0965] Buffered 55 clock leaf nets over 50 ps at the slow corner with 79 buffers; 312 clock pins remain over it.
   [INFO FLW-0971] Buffered 0 clock sinks over 40 um from their driver after the moves, with 0 buffers.
   [INFO FLW-0972] Buffered 0 clock sinks over 40 um from their driver at global route, with 0 buffers.

The axi_clk chain took 11 buffers and left the gap at -13.1 ps slow,
-1.8 ps fast at the tree's estimate. Global route ended with no overflow
and with setup +30.3 ps and hold +13.5 ps at its estimate. The detailed
route went clean in eight iterations::

   Number of violations = 41800.  6858.  5349.  225.  13.  2.  2.  0.
   Total wire length = 987670 um.

3. Routed repair
================

On sign-off's extraction of the routed base::

   [INFO FLW-0990] Routed: setup -31.8 ps, hold 3.4 ps, 19 clock pins over 62 ps.
   [INFO FLW-0991] Buffered 0 clock leaf nets.
   [INFO FLW-0830] axi_clk at the crossing registers before the chain's swaps: 0.9 ps slow, 12.5 ps fast below core_clk.
   [INFO FLW-0835] Slew round 1: 6 pins over their limit.
   [INFO FLW-0835] Slew round 2: 2 pins over their limit.
   [INFO FLW-0836] Swapped 2 slew drivers to a faster flavour; 2 pins over their limit remain.
   [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
   [INFO FLW-0945] Buffered 0 register hold endpoints below -5.0 ps.
   [INFO FLW-0992] Repair added or resized 1 cells and swapped the threshold voltage of 2.

The 19 clock pins over 62 ps are SRAM clock pins, which the leaf step
leaves on their leaves. The repair added one cell (s06: nine). Its 10
nets were routed in two windows; the first scratch route left one
violation with kept net net14279, which the second routed again with
them. The router's check of the merged wires then named 3 corner
spacings at routed nets, and the line-end patches cleared them::

   [INFO FLW-0644] 3 corner spacings at routed nets can be patched, 0 cannot.
   [INFO FLW-0646] Patch round 1: 3 patches, router's check of 3 tiles 7 violations, 0 choices failed (51 s).
   [INFO FLW-0615] Router's check: 90 violations in 46 tiles, 0 of them at routed nets or their cells (550 s).

The threshold-voltage repair then made 13 cells faster for setup and
found no hold miss (the launching-register step slowed none)::

   [INFO FLW-0960] Before: setup -31.7 ps (6 endpoints below 0), hold 3.4 ps (0 endpoints below 0), three corners.
   [INFO FLW-0960] After setup swaps: setup 6.5 ps (0 endpoints below 0), hold 3.4 ps (0 endpoints below 0), three corners.

4. Sign-off
===========

Before sign-off began, the clone took commit 3698854, which changes only
``signoff/pending``: the rows of run s06 for routing, DRC, die area and
the axi_clk balance were taken out, since a row whose check passes fails
sign-off. The second start ended at 03:57:41 UTC with exit 0::

   SIGNOFF PASS oeiras_iommu: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   signoff: sign-off exit 0, own checks exit 0

=========================================  ==========================  ==========================
Figure                                     s07                         s06
=========================================  ==========================  ==========================
Setup, func SS / TT / FF                   +6.5 / +204.9 / +271.7 ps   +3.1 / +194.5 / +266.7 ps
Hold, func FF / SS / TT                    +3.4 / +9.5 / +7.4 ps       +0.3 / +5.6 / +7.2 ps
Port skew at SS, core_clk / axi_clk        29.1 / 43.8 ps              38.6 / 49.2 ps
Clock pin slew at TT                       53.6 ps                     50.8 ps
IR drop                                    0.77% (5.38 mV)             0.77%
Power                                      150.4 mW                    150.4 mW
Die                                        53,643.6 um2                53,765.0 um2
Routing markers, DRC judged markers        0, 0                        18, 8
Cells added, resized, nets rerouted        1, 15, 10                   9, 71, 18
Wire length, vias                          987,643 um, 1,181,654       993,290 um, 1,187,317
Placed cells                               93,789                      94,100
=========================================  ==========================  ==========================

The own checks (``make signoff-own``) passed: scan shift through every
chain, the four-state reset simulation, utilization 59.9%, SLVT share
4.0%, and the axi_clk balance at -5 ps (SS) and -12 ps (FF) from
core_clk's mean at the crossing registers (s06: -31 and -28 ps).

5. Not met
==========

The run is not a single start, and its two starts took 5 h 35 min,
against one start within 5 h. Its detailed route ran beside trials t08
and t08b and took 2 h 38 min (s06: 1 h 48 min alone). The ECO
configuration has no database.

