==================================================================
rt01: detailed route of r02 with raised global-route adjustments
==================================================================

1. Why
======

``make signoff`` from a clean checkout has two full detailed routes in
it: the base flow's (3 h 7 min 57 s in run r02) and the routed repair's,
which routes every net again (2 h 38 min 36 s in run e07). With the global
route stage (1 h 18 min, of which repair_timing takes 69 min) they make up
most of its 8 h 50 min. Run r02's first detailed-route iteration ended with
43,980 violations, 26,045 of them on M2 (12,771 end-of-line keep-out,
4,294 shorts), while global route had left M2 at 39.6% of its derated
capacity with the platform's adjustment of 0.25 on every layer, and M5 and
M7 at 11.4% and 3.0%. Raising the adjustment on the low layers moves
global-route demand off M2, so the question was how much detailed-route
time that saves.

2. Run
======

A scratch run outside the flow, eight threads, on r02's global-route
database (``5_1_grt.odb`` of the base variant, flow of 01f9411; placement,
clock tree and repairs unchanged). Global route was run again from scratch
with new adjustments, then ``detailed_route`` with r02's arguments
(``-droute_end_iter 64 -verbose 1 -drc_report_iter_step 5``)::

   set_thread_count 8
   read_db 5_1_grt.odb
   set_global_routing_layer_adjustment M2 0.40
   set_global_routing_layer_adjustment M3 0.35
   set_global_routing_layer_adjustment M4 0.25
   set_global_routing_layer_adjustment M5-M7 0.25
   set_routing_layers -clock M4-M7
   set_routing_layers -signal M2-M7
   global_route -congestion_iterations 30 -congestion_report_iter_step 5 -verbose

A first trial with 0.60, 0.45 and 0.35 on M2 to M4 ended global route
with overflow after 30 extra iterations (13 min 47 s)::

   M2   464638   220780   47.52%   1 / 0 / 2
   M4   800920   424899   53.05%   1 / 0 / 21
   [ERROR GRT-0116] Global routing finished with congestion.

Total overflow 37 (M4 21, M6 9, M5 4, M2 2, M7 1), 1,235,290 um of
global wire (+14%). It was not routed further.

3. Global route with 0.40 and 0.35
==================================

No overflow, 1 min 26 s:

=======  ===================  ===================
Layer    r02 demand (usage)   rt01 demand (usage)
=======  ===================  ===================
M2       377,281 (39.6%)      307,560 (41.3%)
M3       419,524 (32.3%)      377,399 (34.9%)
M4       380,075 (37.9%)      422,030 (42.1%)
M5       125,930 (11.4%)      186,035 (16.8%)
M6       227,315 (26.0%)      261,023 (29.9%)
M7        26,679 (3.0%)        31,820 (3.6%)
Wire     1,083,616 um         1,108,465 um
=======  ===================  ===================

4. Detailed route
=================

========================  ======================  ======================
Iteration                 r02 (time, violations)  rt01 (time, violations)
========================  ======================  ======================
0                         45 min 6 s, 43,980      36 min 1 s, 36,399
1                         1 h 4 min, 6,884        51 min 22 s, 5,953
2                         47 min 36 s, 5,243      43 min 30 s, 4,429
3                         27 min 4 s, 183         25 min 3 s, 111
4                         3 min 56 s, 8           2 min 53 s, 1
5                         10 s, 0                 6 s, 0
Detailed route in all     3 h 7 min 57 s          2 h 39 min 1 s
Routed wire               902,007 um              909,164 um
M2 wire                   181,811 um              150,477 um
Vias                      1,189,193               1,190,104
Peak memory               39.8 GB                 39.8 GB
========================  ======================  ======================

rt01's first iteration had 10,406 end-of-line keep-out violations and
1,743 shorts on M2 (r02: 12,771 and 4,294). The layout picture
(``rt01_route_layer_adjustment.png``, ``flow/layout_image.tcl`` and
``flow/layout_image.py`` on the routed scratch database) shows r02's
placement, which this run did not change.

5. Result and what follows
==========================

The detailed route took 28 min 56 s less (15%) for 0.8% more wire. The
routed database was not timed, extracted or run through sign-off, and the
flow was not changed: adopting the setting redoes the base flow from global
route, the routed repair and its sign-off, about 8 h in all. It saves
about half an hour in the base flow's detailed route; what it saves in the
routed repair's, which routes every net again from the base flow's guides,
was not measured. With a like saving there, ``make signoff`` would still
take about 7 h 50 min, more than a session, so the setting alone does not
let it run as one command.
