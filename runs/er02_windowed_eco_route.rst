=======================================================
er02: changed-net route of the routed repair in windows
=======================================================

1. Route
========

The routed repair routes the nets that lost their wires in a scratch
session that holds every other net as special wiring (run er01). On the
whole of run s01's die that session spent 22 min in pin access and passed
13 GB in its first iteration. The scratch block now holds only windows
around the nets to route, and the repaired database itself keeps every
cell and wire:

* Each net to route gives a box over its pins and guides, widened by
  ``ECO_ROUTE_MARGIN`` (10 um, ``flow/flow.mk``). Boxes that touch are
  merged until none do, and each merged box is a window with its nets.
* A crop session (``flow/eco_route_window.tcl``) reads the placed repair
  as ``flow/eco_route.tcl`` wrote it. It stops (FLW-0605) when a pin of a
  net to route does not lie wholly inside one window. It then removes every
  cell and port that overlaps no window, clips the power shapes to the
  windows (a via that overlaps one stays whole), turns every kept net into
  a special net whose segments and patches are clipped to the windows, and
  writes the block as DEF. A kept net cut by a window edge stays held
  inside the window.
* Each window is routed in a scratch session of its own
  (``flow/eco_route_scratch.tcl``), which removes what lies outside its
  window, cuts the die to the window on the global router's cell lines and
  routes to iteration 3 as before.
* A kept net that a remaining violation or DRT-1231 names is routed again
  in the next scratch route, with windows computed afresh, at most three
  times. A window that the former scratch route left without such a net,
  with the same outline and nets, keeps its wires.
* The new wires are encoded into the repaired database. The kept wires'
  checksums and the pin-reach check are unchanged, and every routed segment
  and via must lie inside a window (FLW-0626). The router's check runs in a
  session of its own (``flow/eco_route_check.tcl``) on the merged database,
  cut down to the 10 um tiles that a routed wire comes within 2 um of, one
  call a tile.

2. Trials
=========

Every trial ran at one thread under a guard that stopped its process group
above 5 GB. The s02 trials used run s02's placed repair
(``eco_placed.odb`` and ``eco.guide`` of its ``eco`` results), with 92,637
nets that keep their wires, 10 that lost them and 6 new ones. The s01
trials used the placed repair of er01 (1,269 nets to route). The gcd trials
used er01's gcd repair (35 nets to route, 408 kept). Wall time and the
largest process come from ``/usr/bin/time -v``, the group's peak from the
guard. Trials g7 and s1 to s4 ran the scripts on the way to commit
9ff7888, s6 and s7 ran 6514bc8, and g10 and s8 ran 8f8b0aa.

The trials and their figures are given in the following table.

======  ====================  ===========  ==========  ==============  ====================================  ====================================
Trial   Database, margin      Windows      Wall        Peak memory     Router violations by iteration        Checks
                                                       (process,
                                                       group)
======  ====================  ===========  ==========  ==============  ====================================  ====================================
g10     gcd, 10 um            1, 100%      12.3 s      1.0, 0.7 GB     14, 0                                 408 of 408 kept unchanged, 0 pins
                                                                                                             not reached, 0 outside; router's
                                                                                                             check 10, 5 at routed nets
g7      gcd, 1 um             1, 90%       10.5 s      0.8, 0.8 GB     22, 0                                 as g10; router's check 9, 4 at
                                                                                                             routed nets
s1      s02, 10 um, crop in   3, 11.4%     stopped     5.0 GB group    stopped at 40% of iteration 0         not reached
        the scratch session
s2      s02, 10 um, one       3, 11.4%     stopped     3.9 GB scratch  45, 2, 6, 3; then 60 in iteration 0   not reached
        scratch session for                                            of the second, stopped by hand
        all windows
s4      s02, 10 um            3, 11.4%,    stopped     5.0 GB group    W1 11, 2, 1, 1; W2 17, 0; W3 22, 1,   92,636 of 92,636 kept unchanged, 0
                              then 12.3%                               4, 1; then W1 20, 1, 0                pins, 0 outside; router's check
                                                                                                             stopped at 5.0 GB
s6      s02, 10 um            as s4        18 min 29   2.9, 3.3 GB     as s4                                 as s4; router's check 121 in 36
                                                                                                             tiles, 2 at routed nets
s7      s02, 3 um             4, 5.3%,     14 min 29   2.9, 3.3 GB     W1 6, 1, 1, 1; W2 16, 0; W3 0; W4     as s4; router's check 122 in 36
                              then 5.5%                                24, 2, 4, 1; then W1 9, 1, 1, 0       tiles, 3 new (2 counted)
s8      s02, 10 um            as s4        18 min 51   2.9, 3.3 GB     as s4                                 as s6
c1      s01, 10 um            1, 93.7%     stopped     3.3 GB group    stopped by hand at pin access         not reached
c2      s01, 3 um             1, 92.3%     stopped     3.2 GB group    stopped by hand after the crop        not reached
======  ====================  ===========  ==========  ==============  ====================================  ====================================

g10 gives the figures of er01's trial g1. In g7 the crop removed 27 cells
and 32 ports, and the die of the scratch route was cut to 8.00 by 8.57 um.
s8 repeated s6 on the last commit, and its four scratch routes wrote the
same wires, line for line.

In s1 the scratch session read the whole DEF and cropped it itself. The
crop left 20,924 held nets, but the session kept the memory of the whole
block, and with the repair's own session the group passed 5 GB in the
first iteration. The crop now runs in a session of its own that reads the
.odb and writes a DEF of 28 MB, from which each scratch route starts at
0.6 GB::

   [INFO FLW-0625] Scratch route 1: 3 windows, 11.4% of the die.
   [INFO FLW-0606] Kept 3 windows: removed 77484 cells and 511 ports outside, 16737 power shapes left.
   [INFO FLW-0607] Held 20924 nets as 470498 special shapes, removed 71772 nets outside the windows, cleared the wires of 0 nets to route.
   [INFO FLW-0628] Crop for scratch route 1 took 39 s.

In s2 one scratch session routed all three windows on the whole die. Its
first scratch route took 8 min 37 s at a peak of 3.3 GB, and its second
passed 3.9 GB in iteration 0, where it was stopped to change the scripts.
With one session a window (s4) the same route took 8 min 55 s (122, 227
and 186 s) at peaks of 1.5, 2.0 and 1.6 GB.

In the first scratch route of s4 and s6, window 1 left a short between the
new ``eco_holdnet_521637`` and the held clock net
``clknet_leaf_115_core_clk_regs``, which the second scratch route took in
and cleared. Windows 2 and 3 kept their wires (s6)::

   [INFO FLW-0618] Scratch route 1: kept net clknet_leaf_115_core_clk_regs is routed again.
   [INFO FLW-0625] Scratch route 2: 3 windows, 12.3% of the die.
   [INFO FLW-0613] Scratch route 2, window 1: 0 violations at the router's last iteration.
   [INFO FLW-0629] Scratch route 2, window 2: 2 nets keep their wires of route_1_2.wires.
   [INFO FLW-0629] Scratch route 2, window 3: 2 nets keep their wires of route_1_3.wires.
   [INFO FLW-0614] Encoded the wires of 17 nets.
   [INFO FLW-0622] 92636 kept nets, 0 of them changed; 17 routed nets, 0 pins not reached, 0 shapes outside the windows.
   [INFO FLW-0630] Checking 36 boxes: 11654 cells and 14038 wires left.
   [INFO FLW-0615] Router's check: 121 violations in 36 tiles, 2 of them at routed nets or their cells (320 s).

In s4 the router's check ran in the repair's own session over the routed
wires' extent in each window, and the group passed 5 GB. In a session of
its own, on the merged database cut down to those three extents, the check
passed 5 GB as well. On the same database one call over a 20 um square
took 3.2 GB and 16 s, and one over a 10 um square 2.1 GB and 5 s, which
led to the tiles. A run between s4 and s6 (s5) stopped in the check
session on the spare cells' dont_touch tie nets (ODB-0372), which the crop
session already released.

The same check over the same 36 tiles of the placed repair, which holds
every kept wire and none of the new ones, found 119 violations. All 119
are among s6's 121, and the other two are corner spacing markers of no
height between a routed clock net and a neighbour::

   violation type: Corner Spacing
   	srcs: net:clknet_leaf_250_core_clk_regs net:u_walker.u_miss_queue.lane_data\[18\]
   	bbox = (347.9580, 3.1010) - (347.9760, 3.1010) on Layer M3

In s7 three markers are new against the same 119. One of them names
``clknet_3_2_0_g_port\[0\].u_intake.tail_clk``, and the check's line
counted only two at routed nets, because the sources were read as a Tcl
list, which drops the backslashes. The sources are now split at blanks
(8f8b0aa), which also serves the retry of kept nets with such names.

3. Where the time goes
======================

The router's time follows the windows' area, not the die's. Its
iterations 0 and 1 visit every tile of the die, and an empty tile costs
next to nothing, while a tile in the placed logic costs between 0.025 and
0.05 s a square micrometre in each of the two iterations (s4, windows 1 to
3). Removing every held wire from window 2 took its iteration 0 from
100 s (s4) to 55 s, so the cells' own shapes carry most of the cost. A 10 um margin
makes a window of about 440 square micrometres around a net of 1 um, and
3 um about 50.

The time of s6 and s7 is split as in the following table.

==========================  ============  ===========
Step                        s6, 10 um     s7, 3 um
==========================  ============  ===========
Crop sessions               79 s          79 s
Scratch routes, first       547 s         380 s
Scratch routes, second      132 s         38 s
Router's check, 36 tiles    320 s         338 s
Route and merge in all      1,105 s       864 s
==========================  ============  ===========

At 3 um the two clock windows still took 172 and 171 s, since their nets
span 43 by 19 um (``clknet_5_18_0_core_clk_regs``) and 70 by 10 um
(``clknet_0_g_port[0].u_intake.tail_clk``). The margin stays at 10 um:
both margins passed the same checks, but no sign-off DRC has read either
result.

4. Last violation in the tail clock window
==========================================

The window of intake 0's tail clock ends every s02 trial with one marker
at the router's last iteration that names no kept net, so no retry can
take it::

   violation type: Metal Spacing
   	srcs: net:VSS net:clknet_0_g_port\[0\].u_intake.tail_clk
   	bbox = (56.3940, 2.6830) - (56.4150, 2.7170) on Layer M3

The gap is 21 nm. M3's minimum spacing is 18 nm, and the clock net's
non-default rule (CTS_NDR) asks for 36 nm, so the marker is the rule's own
spacing against the M3 landing pad of a VSS via stack from M2 to M5. A
route of that window alone to iteration 8 stopped after iteration 5 with
the same marker. The router's check on the merged database does not report
it. Whether sign-off's DRC flags the spot was not checked; by the deck's
minimum spacing it would not.

5. Check seen to fail
=====================

``tests/cases/eco_route/run.sh`` (``make eco-route-faults``) takes the
``eco_route`` folder of a routed repair and crops it twice: with its own
windows, which must pass, and with the window over the first routed net's
first cell pin ending at that pin's middle, which must stop with FLW-0604
naming that pin. Both cases passed on g10's folder and on s6's, where the
lines were::

   PASS  clean windows cropped
   PASS  cut pin eco_holdbuf_521638/A refused

   [WARNING FLW-0604] No window holds pin eco_holdbuf_521638/A of routed net _020661_.
   [ERROR FLW-0605] 26 pins of routed nets lie outside the windows.

The check that routed shapes lie inside the windows (FLW-0626) was not
seen to fail.

6. Not done
===========

Run s01's repair was not routed in windows. Its 1,269 nets' boxes chain
into one window over 93.7% of the die at 10 um and 92.3% at 3 um (c1, c2),
which is er01's whole-die route again. A window as large as that would
have to be split along the die, which the route does not do. The whole
repair (``make eco``) was not run with this route, so the repaired
database's timing, its fill and its sign-off are untested. On s02 the
route took 18.5 to 19 min at 10 um and 14.5 min at 3 um, more than a few
minutes, of which 5.3 to 5.6 min was the router's check, and the group's
memory stayed at 3.3 GB. The tail clock marker of section 4 stands.
DRT-1231 did not occur in any trial, so its branch is still not exercised.
No trial ran ``ECO_ROUTE = all``, whose windows would cover the die and
whose check would call the router's check once for each of its tiles.
