=====================================================================
s01: make signoff from a clean checkout, one command
=====================================================================

1. Run
======

A clean clone of commit 3dc7160 with its build folder a new, empty link,
eight threads (``FLOW_CORES`` and ``SIGNOFF_CORES`` at their default of 8),
started at 07:22 UTC::

   /usr/bin/time -v make signoff

A first start of the same command on commit 2261c20 stopped at once::

   make: *** No rule to make target '.../build/flow/results/asap7/oeiras_iommu/base/6_final.odb', needed by '.../build/flow/sums/base/eco.sum'.

The routed repair's inputs name the final database, which only the GDS
rule made, so ``make signoff`` had never worked from an empty folder.
Commit 3dc7160 gives the database a rule of its own.

The machine was not left to the run alone: a scratch build stopped at
global route (run b01) shared its first 15 minutes, scratch trials of the
tree stage (three threads each) ran beside its tree and global-route
stages, and two bench and mutant runs (three threads) beside its
detailed route. A scratch start of the routed repair on r02's database
was stopped after seven minutes, when the detailed route's memory grew
past 34 GB.

2. Stages up to detailed routing
================================

ORFS's own step times and peak memory:

==========================================  ==============  ============
Step                                        Elapsed         Peak memory
==========================================  ==============  ============
Synthesis (1_1 to 1_synth)                  3 min 44 s      0.9 GB
Floorplan, scan swap, taps, grid (2_1-2_4)  1 min 27 s      1.2 GB
Placement, scan stitch, spares (3_1-3_5)    11 min 34 s     2.0 GB
Clock tree and its hooks (4_1)              13 min 38 s     2.6 GB
Global route and repair (5_1)               21 min 38 s     4.0 GB
==========================================  ==============  ============

The tree stage's own lines::

   [INFO FLW-0965] Buffered 38 clock leaf nets over 50 ps at the slow corner; 273 clock pins remain over it.
   [INFO FLW-0813] Scan chains reordered by clock leaf (2496 2496 2496 2497 2496 2496 2497 104 flops): 8310 leaf changes before, 3284 after; 4 unloaded buffers removed.
   [INFO FLW-0977] core_clk: worst register +79.0 ps off the mean at the slow corner; 134 clock gates moved.
   [INFO FLW-0958] core_clk: 850 port registers, 0 early and 25 late beyond their limits (scan 30 ps, functional 30 ps), one at a time.
   [INFO FLW-0963] Inserted 10 axi_clk delay buffers. Gap now -13.5 ps slow, -4.1 ps fast.
   [INFO RSZ-0046] Found 4155 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 6646 hold buffers.
   [INFO FLW-0988] Reset bypass in shift mode: worst hold 8.0 ps after repair.

At global route: no overflow on any layer (M2 45.1%, M3 39.1%, M4 45.2%
of their derated capacity), 751 endpoints below the hold margin and 866
hold buffers, 444 setup endpoints below the 30 ps margin. Hold buffers in
all: 7,515, against 21,479 in run r02.

Spare cells and free rows (``FLW-0803``): 48 spares in each of five
clusters, free rows of 80 x 3.24 um beside each intake and 120 x 3.78 um
beside the register block; the integration notes, section 8, give their
places.

3. Detailed route
=================

Started 08:21 UTC. Its first iteration ended with 45,469 violations after
44 min 59 s, peak 37.1 GB, by rule and layer::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Corner Spacing       0      0      0      0      0      1      0      0      0      0      0      0
   CutSpcTbl            0      0      0      0    771      0    519      0    140      0     22      0
   EOL                  0   2175      0    454      0    492      0     49      0     14      0      1
   Metal Spacing      171   1077      0   2457      0   1694      0    210      0    100      0      2
   Recheck             34   5865      0   3973      0   1342      0    291      0    111      0     14
   Short                0   3486    149   1044     40   1461     50    196     23    328     11     10
   eolKeepOut           0  12183      0   1590      0   2615      0    247      0     54      0      3

Run r02 had 43,980 after the same iteration (45 min 6 s), and run rt01,
r02's placement with this flow's layer adjustments, 36,399 (36 min 1 s).
The fewer cells did not shorten the first iteration, and M2's end-of-line
keep-out (12,183) and shorts (3,486) still lead. Where the violations lie
was not read: the router writes its marker file only at the end, and this
run did not ask for one an iteration.

The later iterations, against run r02's:

=========  ==============  ============  ==============  ============
Iteration  s01 violations  s01 elapsed   r02 violations  r02 elapsed
=========  ==============  ============  ==============  ============
0          45,469          44 min 59 s   43,980          45 min 6 s
1          8,256           1 h 2 min     6,884           1 h 4 min
2          7,047           50 min 20 s   5,243           47 min 36 s
3          439             29 min 40 s   183             27 min 4 s
4          21              8 min 40 s    8               3 min 56 s
5          4               2 min 17 s    0               10 s
6          4               40 s
7          0               14 min 34 s
=========  ==============  ============  ==============  ============

The detailed route ended clean after 3 h 33 min 45 s (r02: 3 h 7 min 57 s
of router time, 3 h 15 min for the step).

Peak memory 39.8 GB, as in r02. The four left after iteration 6, from the
router's report of iteration 5 (``5_route_drc.rpt-5.rpt``), all lie 8 to
12 um from the south edge, above the free rows of intakes 0 and 2::

   violation type: Short
           srcs: net:net12397 net:net10118
           bbox = (111.7390, 8.2440) - (111.8750, 8.2620) on Layer M2
   violation type: Metal Spacing
           srcs: net:net13395 net:VSS
           bbox = (337.3050, 11.3230) - (337.3200, 11.3570) on Layer M3
   violation type: Metal Spacing
           srcs: net:net13932 net:VDD
           bbox = (332.0970, 8.3530) - (332.1000, 8.3870) on Layer M3
   violation type: Metal Spacing
           srcs: net:_031293_ net:VSS
           bbox = (321.1050, 9.7030) - (321.1200, 9.7370) on Layer M3

The seventh iteration (stubborn tiles) cleared them in 14 min 34 s.
Neither the cells nor the wires at those four places were read.

4. The routed repair, on sign-off's extraction
===============================================

Fill, the final report and GDS followed, then sign-off's extraction of the
routed database (``signoff run --only parasitics``, 541 s) and the routed
repair with only the changed nets routed again (``ECO_ROUTE = changed``).
Its lines::

   [INFO FLW-0990] Routed: setup -29.1 ps, hold -7.5 ps, 104 clock pins over 55 ps.
   [INFO FLW-0991] Buffered 17 clock leaf nets.
   [INFO FLW-0977] core_clk: worst register +41.7 ps off the mean at the slow corner; 0 clock gates moved.
   [INFO FLW-0958] core_clk: 850 port registers, 0 early and 1 late beyond their limits (scan 30 ps, functional 45 ps), one at a time.
   [INFO FLW-0943] axi_clk at the crossing registers: 18.1 ps slow, 18.5 ps fast below core_clk.
   [INFO FLW-0990] Clock network repaired: setup -29.1 ps, hold -24.3 ps, 23 clock pins over 55 ps.
   [INFO FLW-0995] Buffered 89 input hold endpoints.
   [INFO RSZ-0032] Inserted 420 hold buffers.
   [INFO FLW-0992] Repair added or resized 599 cells and swapped the threshold voltage of 19.
   [INFO FLW-0993] Removed the wires of 605 nets.
   [INFO FLW-0996] Kept the wires of 95429 nets.
   [INFO FLW-0990] Placed repair (extraction and estimate): setup 10.3 ps, hold 8.0 ps, 23 clock pins over 55 ps.

Against run r02's routed database (e07's repair): setup -29.1 ps against
-23.7, hold -7.5 against -14.1, 104 clock pins over 55 ps at the slow
corner against 105, and 599 cells added or resized against 770. The worst
port register at sign-off's extraction, +41.7 ps, stands within the 50 ps
limit without a move. The changed nets' detailed route then started. Its
first iteration passed over the whole die and ended with 6,184 violations
after 39 min 47 s, peak 42.1 GB: routing 605 nets again cost as much time
and memory as a full pass. The one-command run was in that route's second
iteration when this record was last written, 5 h 51 min after its start,
and the session's end stops it there.

5. Pictures
===========

``s01_one_command_signoff.png`` is the global-routed database (units
coloured, free rows red). ``s01_congestion_m4.png`` is M4's global-route
usage per gcell (``make flow-congestion`` with ``CONGESTION_LAYERS=M4``):
the dense band runs along the middle of the block, under the walker and
the bank logic, and along the SRAMs' pin fronts. M4 is shown because the
worst layer of each gcell, as the router stores usage, is full wherever
cells stand (the M2 pins and rails count as used).

6. Sign-off's reading of the routed database
============================================

After the session's end, sign-off judged s01's routed database itself
(variant base, no repair) for slack, clocks and electrical rules, eight
threads, 12 min 31 s::

   signoff run signoff/oeiras_iommu.toml -D variant=base --only slack,clocks,electrical -j 8

   FAIL  electrical   7 of 13 items passed, 200 s
           fail slew/func/SS: 5 pins over; worst _081878_/A 0.3663 ns (at most 0.32), _081879_/A2 0.3663 ns (at most 0.32)
   FAIL  slack        29 of 36 items passed, 201 s
           fail setup/func/SS: -0.029122 ns (at least 0), g_bank[0].u_bank.response_valid[1]$_SDFF_PN0_/QN to g_port[2].u_response.g_entry[6].u_gate.u_cell/ENA; 21 of 37174 endpoints miss, by 0.2091 ns in all
           fail hold/func/FF: -0.006265 ns (at least 0), u_walker.g_cache[2].u_cache.stage_c[34]$_SDFF_PN0_/QN to u_walker.g_cache[2].u_cache.e_set[0]$_DFF_P_/D; 18 of 37170 endpoints miss, by 0.03869 ns in all
   FAIL  clocks       14 of 16 items passed, 750 s
           fail slew/func/TT: 72.31 ps (at most 60), g_bank[1].u_bank.way1.data_read_b1$_SDFF_PN0_/CLK; 10 of 17582 pins over

Hold also missed at SS (3 endpoints, -3.7 ps) and TT (2, -0.4 ps), in
both modes alike. Port skew passed. The misses have four causes, each
changed in the flow of run s02 (commit 7d65add):

==========================  ==============================================  ==============================================
Miss                        Cause                                           Change
==========================  ==============================================  ==============================================
Clock pin slew, 10 pins     The tree stage's leaf buffer sat at the centre  Slow sinks are split into groups no wider than
                            of sinks up to 100 um apart                     25 um, each with a buffer
                            (clock_leaf_net_29 fed data_read_b1 and b2 of
                            three ways of bank 1; 72.3 ps at TT)
Slew, 2 pins at 366 ps      test_mode's net, from its port buffer to both   The tree stage repairs slew with test_mode
                            reset synchronizers' bypass gates, is a case    free
                            constant in the flow, so no repair saw it
Slew, 3 pins at 325 ps      Estimate-to-extraction loss over the 20%        Slew margin 30%
                            margin
Setup, 21 endpoints         Loss over the 30 ps margin on the responses'    Left to the threshold-voltage repair
                            clock-gate enables
Hold, 18 endpoints at FF    Loss of up to 14.3 ps over the 8 ps margin      Hold margin 12 ps; the rest left to the
                                                                            threshold-voltage repair
==========================  ==============================================  ==============================================

The routed repair's own reading had counted 104 clock pins over its 55 ps
at SS, since it has no typical corner. A scratch reading of the same
extraction at SS and TT (OpenSTA, clock pins of the registers) found the
same 10 pins over 60 ps at TT, where they read 1.39 times as much at SS
(100.7 against 72.3 ps at the worst). The repair now holds the slow corner
to 78 ps.

Two scratch trials on the same database and extraction, two threads,
with the routed repair of commit 78e672e (the flow of run s02). The
threshold-voltage repair alone (``flow/eco_vt.tcl`` on variant base)
mended setup but not hold, since the paths that missed had no cell left
to slow::

   [INFO FLW-0960] Before: setup -29.1 ps (21 endpoints below 0), hold -7.5 ps (45 endpoints below 0), three corners.
   [INFO FLW-0960] After hold swaps: setup -29.1 ps (21 endpoints below 0), hold -5.5 ps (36 endpoints below 0), three corners.
   [INFO FLW-0960] After setup swaps: setup 3.1 ps (0 endpoints below 0), hold -5.5 ps (36 endpoints below 0), three corners.
   [INFO FLW-0965] Swapped the threshold voltage of 72 cells (44 for hold, 0 clock leaf buffers, 30 for setup); none moved, no wire changed.

The routed repair up to its route (``ECO_STOP_BEFORE_ROUTE = 1``) would
have buffered 4 clock leaf nets and 26 data inputs below 0 ps under the
flow constraints, 33 cells in all::

   [INFO FLW-0990] Routed: setup -29.1 ps, hold -7.5 ps, 41 clock pins over 78 ps.
   [INFO FLW-0995] Buffered 26 input hold endpoints.
   [INFO FLW-0992] Repair added or resized 33 cells and swapped the threshold voltage of 0.

The flow constraints hold the data inputs 10 ps earlier than sign-off,
which may take a reference register up to 6 ps later, so the repair now
buffers inputs only below -4 ps.

7. Not measured
===============

The rest of the run (the routed repair with only the changed nets routed
again, the threshold-voltage repair, sign-off and the own checks) did not
finish. Its wall time already exceeded the 5 h that the closure asks for:
59 min to detailed routing and 3 h 34 min in it.
