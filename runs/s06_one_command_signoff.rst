=====================================================================
s06: make signoff of the repaired RTL, with far clock sinks buffered
=====================================================================

1. Run
======

A clean clone of commit 54f435a with an empty build folder, fourteen flow
threads, the detailed router under jemalloc, started at 16:29:02 UTC and
not touched afterwards::

   make signoff

Against run s05's flow, the commit changes the RTL and two flow settings:

* Three RTL repairs: a command's drain waits only for responses that came
  from a bank, an INJECT write that meets the take of its arm bit drops
  the arm at the units for one cycle, and a walk-cache fill's own read
  counts no corrected word.
* Register clock sinks further than 40 um from their leaf driver get a
  leaf buffer of their own after the tree (``OEIRAS_CLOCK_LEAF_REACH``), as
  sinks over 50 ps at SS already did, since the two pins that s03's routed
  repair buffered lay 58 um from theirs.
* The hold margin is 16 ps (was 12), since s05 lost up to 12.9 ps.

Both aim at a routed repair that adds no wire. CI function checks (two
threads, nice 19) and bench work ran beside the run's placement and
detailed route.

2. Stages
=========

The stage times and peak memory are given in the following table, against
run s05.

=======================  ==========  ==========  ==============
Stage                    s06         s05         s06 peak
=======================  ==========  ==========  ==============
Synthesis                2:56        3:10        0.8 GB
Floorplan                1:03        1:07        1.2 GB
Placement                14:01       13:45       2.1 GB
Clock tree               11:50       13:05       2.5 GB
Global route             24:34       27:48       4.3 GB
Detailed route           1:47:32     2:08:19     37.3 GB
Fill and final report    5:33        not read    4.6 GB
=======================  ==========  ==========  ==============

The tree stage's new reach rule found 220 sinks beyond 40 um, and with the
slew rule buffered 86 leaf nets with 164 buffers (s02: 38 nets, 79
buffers)::

   [INFO FLW-0967] 220 clock sinks lie over 40 um from their leaf driver.
   [INFO FLW-0965] Buffered 86 clock leaf nets over 50 ps at the slow corner with 164 buffers; 266 clock pins remain over it.

Setup repair after the tree ended at +30.0 ps at its estimate. Hold
repair found 6,986 endpoints within the 16 ps margin and left
u_walker.fab_req_addr[48] at +6.0 ps (RSZ-0064). At global route the
hold repair left one scan input, g_bank[0].u_bank.s1_operation[32]/SI, at
-11.5 ps at its estimate; global route ended with no overflow and
1,189,384 um of guides. The detailed route went clean in five
iterations::

   Number of violations = 41899.  6819.  5307.  212.  4.  0.
   Total wire length = 993501 um.
   Total number of vias = 1187117.

3. Routed repair
================

On sign-off's extraction of the routed base the repair found setup
-40.1 ps, hold -0.3 ps and 22 clock pins over 62 ps at SS, and added 9
cells: 3 clock leaf buffers, 5 slew buffers and 1 hold buffer. Their 18
nets were routed in two windows, each clean at the scratch router's last
iteration, but the router's check of the merged wires named 18 markers at
them::

   [INFO FLW-0990] Routed: setup -40.1 ps, hold -0.3 ps, 22 clock pins over 62 ps.
   [INFO FLW-0991] Buffered 3 clock leaf nets.
   [INFO FLW-0945] Buffered 1 register hold endpoints below 0 ps.
   [INFO FLW-0615] Router's check: 175 violations in 75 tiles, 18 of them at routed nets or their cells (831 s).
   [WARNING FLW-0632] 18 markers of the router's check at routed nets remain after 1 scratch routes.

The added cells, read from the repair's placed database against the
routed base, are given in the following table. The distance is from the
net's driver to its furthest load.

=======================  ==================================================
Cell                     Net and cause
=======================  ==================================================
eco_clkbuf_2             u_core_reset_sync.second_stage, 96 um from
                         clknet_2_0_0_core_clk_regs, the tree net that the
                         tree stage's reset step gave it after the leaf
                         buffers were placed
eco_clkbuf_1             bank 0 fill_q[113] and [114], 99 um from their
                         fill_clk leaf driver
eco_clkbuf_0             bank 0 compare_key[15], 95 um from its s2_clk tree
                         net
wire23944, 23946, 23947  single-load nets of 94 to 144 um from placement
                         buffers (place13752, place14732, place13127)
load_slew23943, 23945    nets of 31 loads up to 112 um from their driver,
                         and of 71 loads within 26 um
eco_holdbuf_r0           one register hold endpoint below 0 ps
=======================  ==================================================

The reach rule ran before the tree stage's gate and register moves, its
reset step and its legalization (maximum displacement 41 um), and global
route's legalizer was retried with a wider window (FLW-0970), so sinks
came to lie far from their driver after the rule had run. The flow now
applies the rule again after those steps and at global route. The long
signal nets are not answered: a wire-length rule at 80 um put in 2,052
buffers in trial t07 and was taken out again.

4. Sign-off
===========

The threshold-voltage repair swapped 71 cells (70 for setup, 1 for hold)
and brought setup from -39.3 to +3.1 ps on its three-corner view.
``make signoff`` ended at 20:58:05 UTC, 4 h 29 min 3 s after its start,
with exit 2::

   FAIL  drc          3 of 5 items passed, 1626 s
           fail rule/M2.S.6: 1 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (275.42, 37.86)
           fail rule/M3.S.6: 7 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (183.09, 37.87) ...
   OPEN  routing      5 of 7 items passed, 1693 s
           fail rules/Corner_Spacing/M2: 6 ... _063722_ and net17870 at 15.005 32.769 um and 3 more
           fail rules/Corner_Spacing/M3: 12 ... _003451_ and clknet_4_12__leaf_g_bank[0].u_bank.fill_clk at 211.851 36.511 um and 9 more
   FAIL  goals        2 of 3 items passed, 0 s
   SIGNOFF FAIL oeiras_iommu (not signed off): 25 passed; failed: drc, goals; open: routing
   FAIL   balance_slow           axi_clk mean insertion -31 ps from core_clk's at the crossing registers, limit 30 ps

Every marker lies at the repair's 18 nets. The goal that failed is the die
area: the outline is sized from the synthesized netlist at 54%
utilization, and the repaired RTL made the core 505.548 x 100.98 um, a
die of 53,765.0 um2 against the specification's 53,680 (run p09: 53,677.9).
The own checks failed only the axi_clk balance at SS, by 1 ps. Every other
check passed, and the figures against s05's are given in the following
table.

==============================  ===================  ===================
Figure (sign-off, func)         s05                  s06
==============================  ===================  ===================
Setup, SS / TT                  +4.5 / +171 ps       +3.1 / +194.5 ps
Hold, SS / TT / FF              +10.6 / +6.4 / +0.7  +5.6 / +7.2 / +0.3
                                ps                   ps
Port skew, core_clk, SS         26.7 ps              38.6 ps
Clock pin slew, TT              55.4 ps              50.8 ps
IR drop                         0.86%                0.77%
Power, workload at TT           150.6 mW             150.4 mW
Utilization / SLVT share        59.4% / 3.7%         60.0% / 4.0%
Cells, synthesized / placed     82,351 / 91,126      82,648 / 94,100
Die                             53,677.8 um2         53,765.0 um2
Wire                            974,271 um           993,290 um
Markers (routing / DRC deck)    35 / 20              18 / 8
Run time                        5 h 24 min           4 h 29 min
==============================  ===================  ===================

``s06_routed.png`` is the database that sign-off judged (variant eco_vt),
drawn by ``flow/layout_image.tcl``. runs/signoff.csv holds the run's
figures (``--record``).

5. Not run
==========

No stage of this run was started again or changed by hand. The function
checks of the bench cases that landed after 54f435a (commits 1bdedea and
999ef0c) ran in ``make ci-function``, not in this run. The far-sink rule
after the moves was judged only to global route (run t07).
