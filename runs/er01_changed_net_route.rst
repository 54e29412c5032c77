=================================================================
er01: changed-net route of the routed repair in a scratch session
=================================================================

1. Route
========

The routed repair (``flow/eco.tcl``) removes the wires of every net whose
pins changed or whose cells were added, resized or moved, and clears the
guides of every other net. Until now it then called ``detailed_route`` on
the whole database. On run s01 that route re-routed kept nets as well
(M2 wire went from 171,856 to 166,363 um, vias from 1,237,570 to
1,220,019), and its first iteration over the die took 39 min 47 s and
42.1 GB at eight threads for 6,184 violations.

The repair now routes the changed nets in a scratch session
(``flow/eco_route.tcl``, ``flow/eco_route_scratch.tcl``):

* The placed repair is written as DEF. A second ``openroad`` reads it with
  the platform's LEFs, turns every net that kept its wires into a special
  net whose segments, vias and patches become special shapes, reads the
  guides of the changed nets only, and runs ``detailed_route`` to
  iteration 3.
* A kept net that a remaining violation names, or that DRT-1231 names, is
  routed again with the changed nets in a fresh scratch route from the
  same DEF, at most three times.
* The changed nets' wires are written one opcode a line and encoded into
  the repaired database with odb's wire encoder.
* Every kept wire's raw opcodes and data are compared by checksum before
  the route and after the encoding, every routed pin must be overlapped by
  a segment or via of its net on the pin's layer, and the router's own
  check (``drt::check_drc``) runs over the routed wires' extent.

2. Trials
=========

All trials ran at one thread under jemalloc. Trials w1 to w4 ran with a
guard that stopped them above 9.5 GB, and f1 was stopped by hand at
13.1 GB. The gcd trials used the platform's gcd
design, routed, with 12 buffers inserted and 6 cells resized by a trial
script (23 nets lost their wires, 12 are new). The s01 trials used run
s01's placed repair (``eco_placed.odb`` and ``eco.guide`` of the
clean build), which has 1,269 nets without wires and with guides (605 that
lost their wires, the rest new) and 95,429 nets with wires. Trials w1 to
w4 cropped the scratch block to the west end of the die (instances and
power shapes beyond x removed) and routed only the nets whose pins all lie
10 um inside that edge, while the repaired database kept everything.

The trials and their figures are given in the following table.

======  ===================================  ========  ===========  ==================================  ===========  ==================
Trial   Database and nets routed             Wall      Peak memory  Router violations by iteration      Kept wires   Router's check
======  ===================================  ========  ===========  ==================================  ===========  ==================
g2      gcd, in place (the former way)       > 30 min  1.6 GB       16, 4, 4 ... 18, 52, 78, 69, 49     not read     not run
g1      gcd, 35 nets                         10.5 s    0.8 GB       14, 0                               408 of 408   10 (5 in the base)
f1      s01, 1,269 nets, whole die           > 28 min  13.1 GB      stopped in iteration 0 (0 at 10%)   not reached  not reached
w1      s01, x < 100 um, 210 nets            > 15 min  9.5 GB       54, 14, 8, 8, stopped in 4          not reached  not reached
w2      s01, x < 45 um, 145 nets             > 4 min   3.8 GB       16, 7, 2, 2, 2 ... 2 at 10          not reached  not reached
w3      s01, x < 45 um, 145 then 147 nets    > 6 min   9.6 GB       16, 7, 2, 2, 2; then 18, 2, 1, 0    not reached  stopped at 9.6 GB
w4      s01, x < 45 um, 145 then 147 nets    5 min 46  3.9 GB       16, 7, 2, 2, 2; then 18, 2, 1, 0    95,427 of    10 (6 at routed
                                                                                                        95,427       nets)
w5      s01, x < 45 um, 145 then 147 nets    4 min 25  3.1 GB       16, 7, 2, 2; then 19, 6, 1, 0       95,427 of    9 (5 at routed
                                                                                                        95,427       nets)
======  ===================================  ========  ===========  ==================================  ===========  ==================

g2 ran ``detailed_route`` on gcd's placed repair in place, as
``flow/eco.tcl`` did. Four M1 spacing violations stood from iteration 1,
the count then rose, and the route was stopped in iteration 57. g1 ran the
scripts of commit 24e2f5b, and those of 759231a gave the same lines in
11.0 s. On gcd the new wires, decoded from the repaired database, equal
the scratch session's line for line. f1 ran the scratch
script of ef6b805 on the whole of s01. Its pin access took 22 min 39 s
(606 unique instances, 52,343 groups), and its first iteration reached 10%
in 2 min 34 s at 8.5 GB, against 2 min 50 s at eight threads for run s01's
route. Memory then rose by about 30 MB a second, and the trial was stopped
at 13.1 GB::

   [INFO FLW-0600] Held 95429 nets as 2357938 special shapes, cleared the wires of 0 nets to route.
   [INFO DRT-0267] cpu time = 00:22:39, elapsed time = 00:22:39, memory = 3311.29 (MB), peak = 3417.17 (MB)
       Completing 10% with 0 violations.
       elapsed time = 00:02:34, memory = 8474.37 (MB).

w1 and w2 had no iteration limit. In w1, iteration 4 (the first stubborn
tiles iteration) passed 9.5 GB half way. In w2, two shorts stood from
iteration 2 to iteration 11, where w2 was stopped, and iteration 4 took
80 s against 67 s for iterations 0 to 3. w3 and w4 ended the scratch
route with iteration 4 (24e2f5b). Both shorts named a kept net, so the
second scratch route took them in and ended clean::

   [INFO FLW-0613] Scratch route 1: 2 violations at the router's last iteration.
   [INFO FLW-0618] Scratch route 1: kept net _021801_ is routed again.
   [INFO FLW-0618] Scratch route 1: kept net scan_enable_0_32_net is routed again.
   [INFO FLW-0613] Scratch route 2: 0 violations at the router's last iteration.
   [INFO FLW-0614] Encoded the wires of 147 nets.
   [INFO FLW-0622] 95427 kept nets, 0 of them changed; 147 routed nets, 0 pins not reached.
   [INFO FLW-0615] Router's check: 10 violations, 6 of them at routed nets or their cells (20 s).

The two scratch routes of w4 took 183 s and 107 s. In w3 the router's
check ran over the whole die and passed 9.6 GB within 80 s, so the check
now covers the routed wires' extent and 2 um around it (24e2f5b). w5 ended
the scratch route with iteration 3, as the flow now does. Its first
scratch route took 102 s and named ``_005768_`` in place of
``_021801_``, and the second ended clean after 109 s. Its 147 new wires,
decoded again from the database it wrote, equal the scratch session's
4,917 lines line for line.

3. The router's check against the base
======================================

The router's check flags shapes that the router itself leaves. On gcd's
own routed database, where the route ended with 0 violations, it finds 5
(one corner spacing, four on one net). Over x < 47 um of s01 it finds 55
on the routed base (``6_final.odb``) and 61 on w4's repaired database.
All 55 of the base are among the 61. The other 6 are corner spacing
markers, 3 nm by 18 nm, each between a routed net and a neighbour, such
as::

   violation type: Corner Spacing
   	srcs: net:_021787_ net:net25181
   	bbox = (10.1080, 35.5320) - (10.1110, 35.5500) on Layer M2

On gcd, the same markers stood after the kept neighbours were routed again
with the changed nets, so they do not come from the held wires. The count is therefore reported and not acted
on. Each of these two checks read a database afresh and took 8.4 and
9.3 GB for that box.

4. Checks seen to fail
======================

Two altered copies of the scratch script were run on gcd. One wrote the
first routed net's wire under the kept net ``_100_`` as well, and the
checksum check stopped the run (FLW-0620, then FLW-0623). The other left
out the first routed net's VIA12 vias, and the pin check stopped the run
on ``_010_`` at pin ``_275_/Y`` (FLW-0621, then FLW-0623).

5. Not done
===========

No trial routed the whole of s01's repair within the trials' 10 GB, and
the whole repair (``make eco``) was not run with this route, so the
repaired database's timing, its fill and its sign-off are untested. At
fourteen threads the scratch route's memory and time on the whole die are
not measured. Pin access of every instance is most of the scratch route's
time on the whole die (22 min 39 s of f1 at one thread). With all but the
west 45 um removed from the scratch block it took 12 s in w4. A scratch
block cropped to the changed nets' surroundings could shorten it on the
whole die too, but no such crop is in the flow. Guides of released kept
nets come from ``eco.guide`` as written before the route. The route keeps
no non-default rule spacing around held clock wires, since special shapes
carry none. DRT-1231 did not occur in any trial, so its branch is not
exercised. With ``ECO_ROUTE = all`` no wire is held and the router keeps
its own iteration schedule, which no trial ran. Whether sign-off's DRC flags the corner spacing markers above
is not known.
