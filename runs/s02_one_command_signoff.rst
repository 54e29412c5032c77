=====================================================================
s02: make signoff from a clean checkout, fourteen threads
=====================================================================

1. Run
======

A clean clone of commit 78e672e with its build folder a new, empty link,
fourteen flow threads (``FLOW_CORES``), the detailed router under jemalloc
(run d01), started at 14:46:55 UTC::

   /usr/bin/time -v make signoff

Two earlier starts of the same run were stopped. The first (commit
7d65add) lacked ``--record``, so sign-off would have compared its figures
with run e07's and failed the record check on any moved figure; it was
stopped in synthesis. The second (commit f409409) ran every step under
jemalloc, and its tree stage stopped with signal 11 in the timer (run d01,
section 4).

The flow changes against run s01, each from s01's sign-off reading
(runs/s01_one_command_signoff.rst, section 6):

* Clock leaf sinks over 50 ps at SS are split into groups no wider than
  25 um, each with its own buffer.
* The tree stage repairs slew with test_mode free.
* Slew margin 30%, hold margin 12 ps.
* Hold after the tree is repaired with the platform's delay cells
  (commit 90e2277, in no full run before).
* The routed repair acts on sign-off's misses only and starts no router
  when no wire changed.

Two other trials, at one thread each, ran beside it for its first three hours.

2. Stages up to detailed routing
================================

ORFS's own step times and peak memory, against run s01 (eight threads):

==========================================  ==============  ============  ==============
Step                                        s02 elapsed     s02 peak      s01 elapsed
==========================================  ==============  ============  ==============
Synthesis (1_1 to 1_synth)                  2 min 47 s      0.9 GB        3 min 44 s
Floorplan, scan swap, taps, grid (2_1-2_4)  1 min 6 s       1.2 GB        1 min 27 s
Placement, scan stitch, spares (3_1-3_5)    12 min 18 s     2.0 GB        11 min 34 s
Clock tree and its hooks (4_1)              9 min 20 s      2.5 GB        13 min 38 s
Global route and repair (5_1)               17 min 57 s     3.9 GB        21 min 38 s
==========================================  ==============  ============  ==============

The tree stage's own lines::

   [INFO FLW-0965] Buffered 38 clock leaf nets over 50 ps at the slow corner with 79 buffers; 252 clock pins remain over it.
   [INFO FLW-0813] Scan chains reordered by clock leaf (2496 2496 2496 2497 2496 2496 2497 104 flops): 8300 leaf changes before, 3297 after; 3 unloaded buffers removed.
   [INFO FLW-0977] core_clk: worst register +93.9 ps off the mean at the slow corner; 140 clock gates moved.
   [INFO FLW-0963] Inserted 10 axi_clk delay buffers. Gap now -14.7 ps slow, -4.9 ps fast.
   [INFO RSZ-0046] Found 4762 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 113 hold buffers.
   [INFO FLW-0988] Reset bypass in shift mode: worst hold 12.0 ps after repair.

The count of 252 pins left over 50 ps is the timer's reading before the
new leaf nets had their estimate. Read again on the tree stage's database
of the glibc trial (same inputs, placement estimate, slow corner), 24 clock
pins stood over 50 ps: the 19 SRAM clock pins, which sign-off's clock slew
check leaves out, and 5 flops.

After the tree, 4,762 endpoints missed hold and the repair, with the
platform's delay cells freed, mended all of them to the 12 ps margin; at
global route, 705 endpoints missed. The repair's own summary lines
(RSZ-0032) give 113 and 220 inserted cells, but they do not count the
delay cells: counted in s02's ``5_1_grt.odb`` after the run (trial t05 of
run s03), 6,322 cells are named ``hold*``, against 7,515 in s01 and
21,479 in r02. An earlier version of this record gave 337. Global route ended with no overflow (M2 44.6%, M3 38.6%, M4 44.9%
of their derated capacity) and setup at +30.0 ps, the margin.

Twenty port registers of intake 0's tail gate stood 48 to 50.6 ps late at
SS after the tree, and were not moved because their tree net already took
the four moves allowed::

   [WARNING FLW-0963] g_port\[0\].u_intake.tail\[3\]$_DFF_P_: port register +50.6 ps off the mean at the slow corner, late; clknet_0_g_port\[0\].u_intake.tail_clk already takes 4 moved registers, not moved.

3. Detailed route
=================

Started 15:34 UTC. The first iteration by rule and layer::

   [INFO DRT-0199]   Number of violations = 44997.
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0      0    764      0    505      0    145      0     58      0
   EOL                  0      0   2171      0    449      0    465      0     66      0     15      0      4
   Metal Spacing      172      0   1024      0   2437      0   1610      0    260      0    155      0      5
   Recheck             24      0   5842      0   4009      0   1312      0    316      0    108      0     11
   Short                0      2   3428    170   1053     33   1407     49    208     35    318     11     25
   eolKeepOut           0      0  11928      0   1640      0   2366      0    321      0     63      0     12

The iterations, against s01's at eight threads under glibc:

=========  ==============  ============  ==============  ============
Iteration  s02 violations  s02 elapsed   s01 violations  s01 elapsed
=========  ==============  ============  ==============  ============
0          44,997          22 min 58 s   45,469          44 min 59 s
1          8,754           31 min 49 s   8,256           1 h 2 min
2          7,397           29 min 15 s   7,047           50 min 20 s
3          598             17 min 43 s   439             29 min 40 s
4          125             5 min 55 s    21              8 min 40 s
5          54              3 min 36 s    4               2 min 17 s
6          17              2 min 57 s    4               40 s
7          10              2 min 32 s    0               14 min 34 s
8 to 11    6 to 4          4 min 46 s
12         1               7 min 45 s
13 to 26   1               18 min 0 s
27         0               2 min 4 s
=========  ==============  ============  ==============  ============

The router ended clean after 2 h 29 min 37 s (s01: 3 h 33 min 45 s), the
step after 2 h 32 min 58 s at 37.4 GB peak (s01: 39.8 GB at eight
threads). The first four iterations took 1 h 41 min 45 s against
3 h 7 min, and the last miss 20 min 4 s, from the thirteenth iteration to
the twenty-seventh.

From the eighth iteration on, the violations left lie in one place, 5 to
15 um above intake 2's free rows (x 315 to 332 um, y 9 to 19 um), around
the clock nets of the walker's miss-queue rows and the scan enable. Run
s01's last four lay there too. The stubborn-tiles iteration (12th) left
one, which the 27th, another stubborn-tiles iteration, cleared. From the
sixteenth iteration's report::

   violation type: Metal Spacing
           srcs: net:clknet_0_u_walker.u_miss_queue.g_lane\[0\].g_row\[9\].entry_clk net:VSS
           bbox = (315.7050, 11.3230) - (315.7200, 11.3570) on Layer M3

4. Final stages, extraction and the routed repair
=================================================

Fill, the final report and the GDS took 6 min 44 s (the final database at
18:10:24 UTC, 3 h 23 min 29 s after the start), and sign-off's extraction
of the routed database 501 s. Cells without fill: 95,488 (s01: 98,934),
12,360 of them timing repair buffers (s01: 15,861); utilization 60%.

The routed repair, started at 18:19 UTC, read sign-off's extraction::

   [INFO FLW-0990] Routed: setup -39.0 ps, hold -3.3 ps, 12 clock pins over 78 ps.
   [INFO FLW-0991] Buffered 0 clock leaf nets.
   [INFO FLW-0977] core_clk: worst register +53.0 ps off the mean at the slow corner; 0 clock gates moved.
   [INFO FLW-0958] core_clk: 850 port registers, 0 early and 18 late beyond their limits (scan 45 ps, functional 45 ps), one at a time.
   [INFO FLW-0954] g_port\[2\].u_intake.occupancy\[0\]$_SDFF_PN0_: port register +53.0 ps off the mean at the slow corner, clock taken from clknet_5_18_0_core_clk_regs.
   [WARNING FLW-0963] g_port\[2\].u_intake.outstanding\[0\]$_SDFF_PN0_: port register +52.5 ps off the mean at the slow corner, late; clknet_5_18_0_core_clk_regs already takes 4 moved registers, not moved.
   [INFO FLW-0943] axi_clk at the crossing registers: 20.9 ps slow, 21.8 ps fast below core_clk.
   [INFO FLW-0995] Buffered 6 input hold endpoints.
   [INFO FLW-0992] Repair added or resized 6 cells and swapped the threshold voltage of 0.
   [INFO FLW-0993] Removed the wires of 10 nets.

The 12 clock pins over 78 ps are SRAM clock pins, which the repair leaves
on their leaves and sign-off's clock slew check leaves out. No flop's
clock pin needed a leaf buffer. Port registers, not the tree's leaves, set
the repair's work: 18 lay beyond 45 ps of core_clk's mean at SS, the worst
+53.0 ps at intake 2's occupancy and outstanding registers, beyond the
specification's 50 ps. Eight were moved, and the rest of intake 2's stayed
at +52.2 to +52.5 ps, since their tree net had taken its four moves.

With 10 nets to route again, the repair started the router of commit
78e672e, which passes over the whole die under glibc at eight threads (39
min 47 s an iteration in s01). The run was stopped there at 18:34 UTC,
3 h 47 min after its start, since it could not end within 5 h, and since
the port registers left beyond 50 ps would fail sign-off anyway.

5. Pictures

===========

``s02_global_route.png`` is the global-routed database, and
``s02_congestion_m4.png`` M4's global-route usage per gcell
(``flow/congestion_image.tcl``), both drawn from s02's ``5_1_grt.odb``.

6. Not measured
===============

The routed repair's route, the threshold-voltage repair, sign-off and
the own checks did not run. Sign-off's reading of the routed database
itself follows in section 7.

7. Sign-off's reading of the routed database
============================================

After the stop, sign-off judged s02's routed database itself (variant
base, no repair) for slack, clocks and electrical rules, twelve threads::

   signoff run signoff/oeiras_iommu.toml -D variant=base --only slack,clocks,electrical -j 12

   PASS  electrical   13 of 13 items passed, 202 s
   FAIL  slack        33 of 36 items passed, 203 s
           fail setup/func/SS: -0.039009 ns (at least 0), u_core_reset_sync.second_stage$_DFF_P_/QN to g_bank[0].u_bank.u_valid.g_group[3].g_set[14].tree[0]$_SDFFE_PN0P_/D; 87 of 37174 endpoints miss, by 1.503 ns in all
           fail hold/func/FF: -0.001144 ns (at least 0), u_walker.g_cache[0].u_cache.e_mask[2]$_DFF_P_/QN to u_walker.g_cache[0].u_cache.u_sram.u_macro/wd_in[250]; 1 of 37170 endpoints miss, by 0.001144 ns in all
   FAIL  clocks       14 of 16 items passed, 759 s
           fail port_skew/func/SS/core_clk: 0.052965 ns (at most 0.05), g_port[2].u_intake.occupancy[0]$_SDFF_PN0_/CLK at 0.5072, mean 0.4542; 7 of 842 port registers over
           fail port_skew/func/TT/core_clk: 0.05011 ns (at most 0.05), g_port[2].u_intake.occupancy[0]$_SDFF_PN0_/CLK at 0.3843, mean 0.3342; 2 of 842 port registers over

Against s01's routed database:

=====================  ==============================  ==============================
Check                  s01                             s02
=====================  ==============================  ==============================
Setup, func/SS         -29.1 ps, 21 endpoints          -39.0 ps, 87 endpoints
Hold, FF               -6.3 ps, 18 endpoints           -1.1 ps, 1 endpoint
Clock pin slew, TT     72.3 ps, 10 pins over 60 ps     passes
Port skew              passes                          53.0 ps at SS, 7 registers
                                                       over 50 ps
Signal slew            5 pins, worst 366 ps            passes
=====================  ==============================  ==============================

The leaf groups, the slew margin with test_mode's repair, and the 12 ps
hold margin each closed the class they were aimed at. Two misses are new.
The worst setup paths run from the core reset synchronizer's second stage
through the reset buffer tree (buffers of fanout 69 to 87) to the valid
arrays' synchronous resets; global route had left every path at +30 ps or
more, so this tree lost about 69 ps to extraction. The port registers over
50 ps are intake 2's occupancy, outstanding and ready registers. The tree
stage did not name them, so they lay within its 30 ps at the placement
estimate and lost over 20 ps to extraction. The routed repair moved four
of them before their tree net reached its four moves.

