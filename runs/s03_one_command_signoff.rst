=====================================================================
s03: make signoff at fourteen threads, with the reset stage clocked early
=====================================================================

1. Run
======

A clean clone of commit f576d50 with its build folder a new, empty link,
fourteen flow threads, the detailed router under jemalloc, started at
19:26:13 UTC::

   /usr/bin/time -v make signoff

The flow changes against run s02 come from run c02, which read s02's
databases against sign-off's extraction (runs/c02_estimate_against_extraction.rst):

* The core reset synchronizer's second stage takes its clock about 100 ps
  earlier at SS after the tree (``OEIRAS_RESET_EARLY``).
* Port registers are measured again at global route, after the stage's
  repair (``flow/grt_post.tcl``), and moved beyond 32 ps of the mean.
* The routed repair moves gates only beyond 45 ps and registers only
  beyond 48 ps, since every move there sends nets to the router.

Commit beb7da5, which changed only the global-route hook and the routed
repair, was pulled into the clone during the tree stage, before the
global route step summed its inputs.

2. First start: the tree stage's gate moves and the hook's EST-0104
===================================================================

The first start stopped 40 min 24 s in, at the end of the global route
hook's first round::

   [INFO FLW-0975] u_walker.u_response_gate.u_cell: 52 registers +127.1 ps off the mean, clock taken from delaynet_15_core_clk.
   [INFO FLW-0977] core_clk: worst register +135.8 ps off the mean at the slow corner; 3 clock gates moved.
   [ERROR EST-0104] inconsistent parasitics state

The round moves clock gates through connections made in the database,
and the incremental global route that ends the round read the resizer's
parasitics before they were estimated again. Trial t03 had not moved a
gate, so it had not reached that line. The hook now estimates the
parasitics after each round's edits; a trial with the gate limit lowered
to 8 ps (t03, grt4) then moved a gate and 30 registers and ran through.

The gate that the hook moved stood +127 ps late. On the tree stage's
database (trial t04, placement estimate) its registers stood up to
+120.7 ps off the mean, through this clock path::

   21   66.5  118.9   65.2 1362.6 ^ delaybuf_14_core_clk/Y (BUFx8_ASAP7_75t_L)
    5    7.0  111.3  145.0 1507.6 ^ u_walker.u_response_gate.u_cell/GCLK (ICGx1_ASAP7_75t_R)

The tree stage's gate step had hung 18 gates on ``delaynet_14_core_clk``
and 40 on ``delaynet_32_core_clk``, the nets nearest in arrival. The first
drove 66.5 fF with 119 ps of slew, and the response gate, 113 um from
its driver, took 145 ps. Run s02's stage had put 21 gates on
``delaynet_33_core_clk``, among them intake 0's head and tail gates,
whose registers stood 42 to 48 ps late after the tree. A tree net now
takes at most four moved gates a pass, and the others the next nearest
earlier net with room (commit 1129c72).

3. Second start, from the tree stage
====================================

The clone was brought to commit 1129c72 and ``make signoff`` started
again at 20:13:04 UTC in the same build folder. Synthesis, floorplan and
placement had the same inputs by content, so their results stood, and
the run began at the tree stage. The tree stage's gate step, before and
after the cap:

==========================================  ==================  ==================
Tree stage (placement estimate, SS)         First start         Second start
==========================================  ==================  ==================
Gates moved, three passes                   155, 6, 3           122, 7, 3
Worst register after the last pass          +63.1 ps            -33.1 ps
Port registers beyond 30 ps, then moved     74 early, 53 late   7 early, 1 late
Reset stage's clock                         470.9 to 385.1 ps   470.9 to 385.1 ps
==========================================  ==================  ==================

The tree stage took 9 min 23 s at 2.6 GB. Its setup repair resized 171
cells (150 of them by threshold voltage), and its hold repair, with the
platform's delay cells, took the 4,554 endpoints below the 12 ps margin to
+12.0 ps for 1.4% more cell area.

The global route step took 15 min 59 s at 4.2 GB. Its own repair found
634 endpoints below the setup margin and 976 below the hold margin. Counted
in the databases afterwards, 4,060 cells named ``hold*`` stood after the
tree stage and 5,167 after global route (s02: 6,322), among 89,797 and
91,136 cells; the repair's own RSZ-0032 lines leave the delay cells out. The hook then moved one gate and buffered 57
early port registers, most of them u_walker's fabric request registers::

   [INFO FLW-0975] g_port\[2\].u_intake.u_head_gate.u_cell: 62 registers +35.3 ps off the mean, clock taken from clknet_leaf_40_core_clk.
   [INFO FLW-0958] core_clk: 851 port registers, 57 early and 0 late beyond their limits (scan 32 ps, functional 32 ps), one at a time.
   [INFO FLW-0994] Port registers at global route: 0 buffers ahead of early gates, 0 registers moved to an earlier tree net, 59 clock buffers ahead of early registers, 0 tree buffers left without a load removed.

Its repair round then found 50 setup and 26 hold endpoints below the
margins and left setup at +30.6 ps and hold at +12.0 ps at the estimate.
Global route ended without overflow (M2 45.9%, M3 38.4%, M4 45.2%), with
1,163,073 um of wire.

4. Sign-off's other checks on s02's base, and the detailed route killed
=======================================================================

To find what else a whole sign-off run would fail, the checks that the
routed design had not yet met in this flow were run on s02's routed base
beside s03's detailed route (``--only size,equiv,rtl,structure,crossings,
placement,macros,grid,routing,antenna,drc,lvs,power,ir,...``, two jobs).
Two failed before the run was stopped::

   FAIL  grid         6 of 7 items passed, 107 s
           fail pins: 580 supply pins are on no net of their kind (global_connect ties cells that were added late): spare_registers_tie_45/VDD, ...
   FAIL  lvs          6 of 7 items passed, 334 s
           fail wells: 5 n-wells reach no tap (fill every row): 145.368,6.21 um, 145.368,5.13 um, ...

Size, structure, placement and crossings passed. The spare cells are
made in the database after the grid and are dont_touch, which
global_connect skips (ODB-0383); the free rows' blockages kept the fill
out of them, which cut the rows' n-wells beside intake 1's free rows. The
final report step now removes the free rows' blockages, fills them, and
connects every standard cell's supply pins with dont_touch lifted for the
call (commit 38e3991). On s02's ``6_1_fill.odb`` (trial t05) it placed
4,873 fillers and left no supply pin without a net; before dont_touch was
lifted, its own count of unconnected pins stopped the step at 580.

Those checks, trial t05 and a helper's trial took memory beside the
detailed route, and at 20:54 the kernel killed the router (signal 9) 15 min
41 s into its first iteration, at 33.8 GB. The trial was stopped, and the
router was started again at 21:07 on the same global-routed database with
the ORFS steps of the route target run by hand (``do-5_2_route``, then
``do-5_3_fillcell do-5_route do-5_route.sdc``), so that the global route
step, whose inputs had not changed, was not run a second time. The clone
was brought to commit 53d6ef4 before ``make signoff`` resumed; from the
tree stage on, its stage inputs are those of that commit.

A ``make -n signoff`` in the clone, run to read the route target's
commands, ran the sign-off line itself, since that line holds
``$(MAKE)``: sign-off ran at 21:00 on the incomplete build and rewrote the
clone's ``runs/signoff.csv``, which was restored from git. Its function
checks passed on the way (design, bench, coverage, mutants).

5. Detailed route
=================

Started again at 21:07 UTC at fourteen threads under jemalloc. By
iteration, against run s02:

=========  ==============  ============  ==============  ============
Iteration  s03 violations  s03 elapsed   s02 violations  s02 elapsed
=========  ==============  ============  ==============  ============
0          41,165          20 min 36 s   44,997          22 min 58 s
1          6,172           29 min 26 s   8,754           31 min 49 s
2          4,852           24 min 29 s   7,397           29 min 15 s
3          109             14 min 36 s   598             17 min 43 s
4          1               2 min 31 s    125             5 min 55 s
5          0               6 s           54 to 0 in 22   1 h 6 min
                                         more
=========  ==============  ============  ==============  ============

The router ended clean after 1 h 31 min 48 s (s02: 2 h 29 min 37 s), the
step after 1 h 34 min 47 s at 37.0 GB peak (36.1 GB in the router's own
count), with 974,316 um of wire and 1,149,923 vias. No violation stood
above the intakes' free rows, where s01's and s02's last ones had stayed
for up to 20 minutes: the free rows are now blocked before global
placement (run fr01). The first iteration by rule and layer::

   [INFO DRT-0199]   Number of violations = 41165.
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0      0    697      0    452      0     98      0     41      0
   EOL                  0      0   2118      0    332      0    360      0     41      0     16      0      1
   Metal Spacing      177      0    931      0   2108      0   1440      0    181      0    136      0      2
   Recheck             23      0   5457      0   3787      0   1388      0    367      0    118      0     18
   Short                0      2   3046    108    776     33   1333     51    172     36    287     14     25
   eolKeepOut           0      0  11727      0   1162      0   1872      0    177      0     51      0      3

6. Final stages
===============

``make signoff`` resumed at 22:42 UTC and stopped in the final report
step, whose new fill read ``FILL_CELLS``, a variable that ORFS gives the
route stage only::

   Error: final_report.tcl, 5 can't read "::env(FILL_CELLS)": no such variable

The step now fills with the masters that the route stage's fill placed
(commit 200386b), and ``make signoff`` was started again at 22:46 UTC;
route and the stages before it stood.

7. Pictures
===========

``s03_routed.png`` is the routed base database (``6_final.odb``, drawn by
``flow/layout_image.tcl``), and ``s03_congestion_m4.png`` M4's
global-route usage per gcell from ``5_1_grt.odb``
(``flow/congestion_image.tcl`` with ``CONGESTION_LAYERS = M4``): 55,564
gcells full and none over capacity, against s02's picture of the same
layer.

8. Routed repair and threshold-voltage repair
=============================================

The final report step took 4 min 52 s: 4,899 fillers went into the free
rows (181 blockages removed) and no supply pin was left without a net.
Sign-off's extraction of the routed base took 8 min 40 s. The routed
repair read it::

   [INFO FLW-0990] Routed: setup -34.6 ps, hold -0.9 ps, 14 clock pins over 78 ps.
   [INFO FLW-0991] Buffered 1 clock leaf nets.
   [INFO FLW-0977] core_clk: worst register +26.1 ps off the mean at the slow corner; 0 clock gates moved.
   [INFO FLW-0958] core_clk: 851 port registers, 0 early and 0 late beyond their limits (scan 48 ps, functional 48 ps), one at a time.
   [INFO FLW-0943] axi_clk at the crossing registers: -1.4 ps slow, 10.0 ps fast below core_clk.

No port register needed a move, where s02's repair had found 18 beyond
45 ps. The one leaf buffer went ahead of the reset synchronizer's second
stage, which the tree stage had hung on a tree net far from it. Its two
nets were routed by the windowed route (run er02) in one window over 9.3%
of the die::

   [INFO FLW-0611] Scratch route 1, window 1: 2 nets took 59 s.
   [INFO FLW-0622] 91616 kept nets, 0 of them changed; 2 routed nets, 0 pins not reached, 0 shapes outside the windows.
   [INFO FLW-0615] Router's check: 44 violations in 22 tiles, 0 of them at routed nets or their cells (213 s).

The threshold-voltage repair then read the repaired database at three
corners::

   [INFO FLW-0961] Hold round 1: 8 endpoints below 3.0 ps, 0 cells slowed.
   [INFO FLW-0968] Setup round 1: 33 endpoints below 3.0 ps, 27 cells made faster.
   [INFO FLW-0960] After setup swaps: setup 3.3 ps (0 endpoints below 0), hold -0.9 ps (1 endpoints below 0), three corners.

9. Sign-off of s03
==================

``make signoff`` ended at 00:06 UTC, 1 h 19 min 53 s after its last
start (final report, extraction, both repairs with their reports and
GDS, sign-off and the own checks beside it). Sign-off: 26 checks passed,
two failed::

   FAIL  slack        34 of 36 items passed, 265 s
           fail hold/func/FF: -0.000859 ns (at least 0), u_walker.fill[128]$_DFFE_PP_/QN to g_bank[0].u_bank.fill_data_word[1]$_DFF_P_/D; 1 of 37170 endpoints miss, by 0.000859 ns in all
   FAIL  clocks       14 of 16 items passed, 928 s
           fail slew/func/TT: 71.47 ps (at most 60), g_bank[0].u_bank.g_arrival[0].u_queue.entries[148]$_DFF_P_/CLK; 2 of 17582 pins over
   SIGNOFF FAIL oeiras_iommu (not signed off): 26 passed; failed: slack, clocks; not applicable: lock, antenna, rebuilt, levels, faults, record

DRC (0 violations), LVS, grid, routing, rtl, equiv, gatesim, power and IR
passed, as did the own checks (every chain flushes, every output known
after reset, utilization, SLVT share, the axi_clk balance). The lock
check had no ``../shared/lock`` beside the clone to compare with.

The figures against run e07, the last signed-off design (sign-off's own,
func mode; e07 from runs/e07_routed_repair_port_registers.rst):

==============================  ===================  ===================
Figure                          e07                  s03
==============================  ===================  ===================
Setup, SS                       +3.4 ps              +3.3 ps
Setup, TT / FF                  +176 / +252 ps       +171 / +235 ps
Hold, SS / TT                   +9.8 / +9.4 ps       +10.7 / +7.8 ps
Hold, FF                        +1.6 ps              -0.9 ps (1 endpoint)
Port skew, core_clk, SS         41.0 ps              26.9 ps
Clock pin slew, TT              58.2 ps              71.5 ps (2 pins)
IR drop                         0.77% VDD            0.86% (6.0 mV, VSS)
Power, workload at TT           149.8 mW             150.6 mW
Utilization                     61.3%                59.4%
SLVT share                      3.2%                 3.7%
Placed cells                    107,172              91,118
Wire                            902,907 um           974,303 um
==============================  ===================  ===================

Both misses have no cell a threshold-voltage swap can mend. The hold
path runs from one register's output straight to another's input, and
the two clock pins sit 55 and 58 um from their leaf buffer, whose wire
sets the edge: on the same extraction they read 77.9 ps at SS, against
the repair's limit of 78 ps, and 71.5 ps at TT, 1.09 times rather than
the 1.39 that run s01 had measured behind a long leaf. So the routed
repair now buffers every register input below 0 ps of hold (commit
1f90f64) and every clock leaf with a pin over 62 ps at SS (commit
6e5ea52).

10. Run s03f: the routed repair again, on s03's routed base
===========================================================

To sign off within the session, s03's build was copied into a second
clone at commit 1f90f64 (the sums' paths rewritten, their times kept, so
that every stage to the final report and the base's extraction stood), and
``make signoff`` ran the routed repair, the threshold-voltage repair and
sign-off again. A first start was stopped when s03's clock slew miss was
read, and the clone was brought to 6e5ea52; the run started again at
00:04:36 UTC::

   [INFO FLW-0990] Routed: setup -34.6 ps, hold -0.9 ps, 36 clock pins over 62 ps.
   [INFO FLW-0991] Buffered 7 clock leaf nets.
   [INFO FLW-0945] Buffered 2 register hold endpoints below 0 ps.
   [INFO FLW-0992] Repair added or resized 9 cells and swapped the threshold voltage of 0.
   [INFO FLW-0625] Scratch route 1: 2 windows, 16.9% of the die.
   [INFO FLW-0618] Scratch route 1: kept net net17703 is routed again.
   [INFO FLW-0622] 91607 kept nets, 0 of them changed; 19 routed nets, 0 pins not reached, 0 shapes outside the windows.
   [INFO FLW-0615] Router's check: 96 violations in 49 tiles, 5 of them at routed nets or their cells (528 s).
   [INFO FLW-0968] Setup round 1: 33 endpoints below 3.0 ps, 26 cells made faster.
   [INFO FLW-0960] After setup swaps: setup 3.4 ps (0 endpoints below 0), hold 0.7 ps (0 endpoints below 0), three corners.

The counts of clock pins over 62 ps include the SRAM clock pins, which
the repair leaves on their leaves and sign-off's slew check leaves out.
The first scratch route left 5 violations with a kept net, which the
second took in and routed clean. The router's own check is slow on the
larger windows (528 s for 49 tiles).

Sign-off of s03f (``make signoff`` 1 h 18 min 30 s)::

   PASS  slack        36 of 36 items passed, 248 s
   PASS  clocks       16 of 16 items passed, 885 s
   FAIL  routing      5 of 7 items passed, 1420 s
           fail rules/Corner_Spacing/M2: 1 in .../routing/violations.txt: _016770_ and clknet_3_7__leaf_g_bank[0].u_bank.g_arrival[1].u_queue.g_entry[2].entry_clk at 198.349 16.371 um
           fail rules/Corner_Spacing/M3: 4 in .../routing/violations.txt: _059007_ and eco_clknet_120738 at 202.383 13.085 um, ...
   FAIL  drc          3 of 4 items passed, 1197 s
           fail rule/M3.S.6: 2 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (230.82, 15.25) in oeiras_iommu, (184.31, 14.68) in oeiras_iommu; stock blocks have none
   SIGNOFF FAIL oeiras_iommu (not signed off): 26 passed; failed: routing, drc; not applicable: lock, antenna, rebuilt, levels, faults, record

Setup +3.4 ps and hold +0.7 ps at FF now pass in every mode and corner
(hold +10.8 ps at SS, +6.4 ps at TT), and the worst clock pin slew at TT
is 55.4 ps. Port skew 27.0 ps at SS, IR drop 0.86%, power 150.6 mW,
utilization 59.4%, SLVT share 3.7%, 91,126 placed cells (9 added, 26
resized by the two repairs, 19 nets routed again). The own checks pass.
The lock check, run on its own in the main checkout, passes.

The five routing markers are corner spacings between the nets that the
windowed route routed again (the clock leaves that took a buffer) and
their kept neighbours; two of them are the DRC deck's M3.S.6 hits. The
repair's own router check had named all five (``5 of them at routed nets
or their cells``) and only counted them, as run er02 had decided for the
zero-height corner markers it saw on gcd. They are real: the repair must
treat a marker at a routed net as a violation, release the kept net it
names and route again, as it does with the router's own last-iteration
violations. That was not done in this session; the three misses stand in
signoff/pending.

11. Not run
===========

No uninterrupted ``make signoff`` of one commit ran this session. The
stage times of s03 add up to about 3 h 45 min (synthesis to the final
report 2 h 25 min, extraction, repairs, sign-off and own checks 1 h 20 min),
within the 5 h of the closure issue, but that has not been shown in one
run. The hand-off views were not built.
