=====================================================================
er03: corner spacings of the windowed route, released and routed again
=====================================================================

1. Run
======

Run s03f's sign-off failed routing and DRC on 5 corner spacings, each
between a net that the routed repair's windowed route had routed again
and a kept neighbour. The repair's own router check had named all five
after the merge and only counted them::

   [INFO FLW-0615] Router's check: 96 violations in 49 tiles, 5 of them at routed nets or their cells (528 s).

Trial er03 ran ``flow/eco_route.tcl`` alone, at eight threads, on s03f's
placed repair (``eco/eco_route/eco_placed.odb`` with its ``eco.guide``),
through an ORFS ``run`` target and a four-line driver in a scratch folder.
Three versions were run, each with the scripts of the commit named:

========  ========================================================  =========
Version   After the router's check                                   Commit
========  ========================================================  =========
a         the named kept nets are routed again with every changed   f714780
          net; a scratch route ends at iteration 3
b         as a, a scratch route ends at iteration 8                  f714780
c         the named kept nets alone are routed, on the merged       5a07d5e
          wires; iteration 8
d         as c, and the routed nets take a rule of double spacing   not kept
          on M2 to M7 (``create_ndr -spacing {M2:M7 *2}``)
========  ========================================================  =========

2. Results
==========

Markers of the router's check at routed nets, by scratch route. A scratch
route that left violations with a kept net released it before any check,
so the check rounds are fewer than the scratch routes:

=============  ===========  ===========  ============  ==================
Version        Check 1      Check 2      Check 3       Stopped
=============  ===========  ===========  ============  ==================
a              5            not read     not reached   by hand, after scratch route 4 (its limit) left 5 router violations, one a spacing to VDD
b              5            5            not reached   by hand, in scratch route 4
c              5            9            11            by hand, after check 3
d              not reached  not reached  not reached   by hand, in scratch route 1 (705 violations after iteration 0, 244 after iteration 5)
=============  ===========  ===========  ============  ==================

Every marker at a routed net, in every round, was a corner spacing
between a routed net and a held one, on M2 or M3. Each scratch route
itself ended clean at iteration 8. One marker stood at the same place,
(184.302, 14.680) um on M3, in rounds 2 and 3 of version c, while the two
nets had swapped roles, one routed and one held::

   Corner Spacing  clknet_3_6_0_..g_entry[1].entry_clk / clock_leaf_net_20_14950  (184.3020, 14.6800) - (184.3200, 14.6830) on Layer M3

3. Cause
========

In the scratch route every kept net is a special net, so that the router
holds its wires. The router keeps metal spacing to those shapes (a spacing
to VDD appeared as a violation in version a) but reports no corner
spacing against them, so each net it routes anew can end corner to corner
with a held neighbour. Releasing the neighbour only moves the problem:
the released net is routed against held neighbours of its own, and the
count grew from 5 to 9 to 11 in version c. Releases do not converge.

A wider spacing for the routed nets (version d), which the router does
keep to special shapes, would hold their corners off as well, but at a
36 nm pitch any spacing over 18 nm bars the next track, and the first
window's route of 16 nets still stood at 244 violations after iteration 5
(against 1 at iteration 8 without it). It was stopped and not kept.

What would cure it is a scratch route in which the held wires are
regular nets that the router neither moves nor overlooks. A first try
(er04, section 4) left the kept nets wholly inside the window as regular
nets.

4. Held wires as regular nets (er04)
====================================

The crop was changed in a scratch copy so that kept nets whose pins and
wires lie wholly inside the window stay regular nets with their wires
(26,750 of 31,054 in s03f's first window), and only the 4,304 that cross
the window's edge become special. Two scratch routes of the 17 nets of
s03f's second scratch route were started:

========================  ================================  ================
Variant                   Iteration 0                       Memory
========================  ================================  ================
A, no guides for them     660 violations at 30%, 1,576 at   6.2 to 9.3 GB
                          90% after 10 min
B, net wire type FIXED    0 violations at 20% after 2 min   10.2 GB
                          47 s
C, their global-route     not reached: pin access not       9 GB
guides given              done after 13 min
D, as C for the 5,815     822 violations at 30%, 1,868 at   7.5 GB
within 0.3 um of the      90% after 8 min 47 s
routed nets' guides
========================  ================================  ================

All four were stopped by hand: A and D because they were not converging,
B and C because run s05's detailed route had started and they would not
fit in memory beside it (8 GB left at C's stop). D ran after s05's route,
beside its final stages. B's net-level FIXED type did
not reach the DEF, whose wires stayed ROUTED, so B ran as A. Whether the
router keeps regular wires in place and checks corner spacing to them was
not seen. With every inside net regular, pin access alone covers some
26,000 nets a window, so a route held that way costs far more than the
special crop. With guides, the router took the regular nets as its own
to route again: D's violations came in the parts of the window where the
regular nets lie, and a route that moves thousands of kept nets is no
longer a changed-net route.

So none of the four is a cure. What is left for the routed repair:

* A route of the whole database with every wire regular (the first form
  of the repair, which on run s01 took 39 min 47 s and 42.1 GB for its
  first iteration at eight threads), or
* no new wires after the detailed route: clock leaves with far sinks
  buffered at the tree stage, and the last hold misses mended by swaps of
  the launching flop's threshold voltage, which keep the layout. In s03
  the repair's two new nets (one leaf buffer) routed without a marker;
  s03f's 19 nets left 5.

5. Whole die with every wire regular (er05)
===========================================

Trial er05 ran ``detailed_route`` once on s03f's whole placed repair
(18 nets to route, 91,608 nets with wires and no guides), six threads
under jemalloc, from 07:12 UTC beside run s05's routed repair and
sign-off. Its first iteration stood at 709 violations at 30% after about
25 minutes and at 1,532 at 90% after about 80; it was stopped by hand at
08:40 so as not to slow s05's sign-off, with 33.2 GB peak. As on run s01,
the router took the kept wires as its own to route again, and a single
iteration over the die costs about as much as the base route's first.

6. Not done
===========

The releases of commits f714780 and 5a07d5e stand in the flow, and run
s05 (``make signoff`` of 5a07d5e) carries them. Version c's database was
not merged into a GDS or judged by sign-off. Variant B was not run to its
end, and nothing of er04 is in the flow.
