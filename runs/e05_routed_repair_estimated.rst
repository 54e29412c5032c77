=====================================================================
e05: routed repair with estimated new nets, changed nets routed alone
=====================================================================

1. Run
======

``ECO_ROUTE=changed make eco`` (eight threads) on the routed database of
run r02 (p09's flow rebuilt), with the repair of commit 270d6a2: sign-off's extraction over the placement estimate
(``flow/eco_estimate.tcl``), clock nets estimated on M5, the scan-port step
(``flow/eco_scan_ports.tcl``), and only the changed nets and every
scan-enable net routed again. Sign-off's extraction of r02 (``signoff run
--only parasitics -j 2``) took 472 s.

The first start (13:10 UTC, commit e53d9a0) stopped at the first
clock leaf buffer::

   [ERROR EST-0104] inconsistent parasitics state

The estimate had been started before ``remove_fillers``; on the
platform's gcd, routed, the same order gives the same error and the
reverse order none, so the estimate now starts after the fillers are
removed (b66bda8). A second start was stopped by hand after 8 minutes to
estimate clock nets on M5 as the tree stage does; the third start
(13:30 UTC) is the run recorded here.

2. The repair's own lines
=========================

On sign-off's extraction of r02, new and changed nets estimated:

=======================================  ==========================================
Step                                     Result
=======================================  ==========================================
Before                                   setup -23.7 ps, hold -14.1 ps, 105 clock pins over 55 ps (slow); as p09 and e03
Clock leaf buffers                       14 leaf nets, as e03
Port-register gates                      none moved; worst port register +61.6 ps core_clk, +76.9 ps axi_clk, both ungated
Scan-port registers                      10 early on core_clk, -52.9 to -64.8 ps (the chain-2 head -64.8 ps);
                                         2 or 3 buffers each, then -11.0 to +11.0 ps at their clock pins; none late
axi_clk at the crossing registers        32.5 ps slow, 27.4 ps fast early; 2 buffers, then -6.2 and +8.3 ps
After the clock network                  setup -23.7 ps, hold -46.0 ps, 19 clock pins over 55 ps
repair_design                            6 buffers in 6 nets
Input hold buffers                       46 (e03: 27)
Setup repair                             26 endpoints, 17 cells sized (16 by Vt), 3 pin swaps, WNS +11.1 ps
Hold repair                              588 endpoints, 322 buffers (e03: 498 and 513), WNS +8.0 ps
Placed repair                            setup +11.1 ps, hold +8.0 ps, 19 clock pins over 55 ps (slow)
Nets routed again                        1,823 (changed nets and the scan-enable tree); 105,376 keep their wires
=======================================  ==========================================

Hold at the new view found 46.0 ps of misses after the clock changes that
e03's view, which gave new nets no wire, did not show, and needed fewer
hold buffers, since their own nets now carry a wire. At the placed
repair, u_regs.u_axi_front.request is no longer among the ten worst hold
endpoints of axi_clk (all at +8.2 ps or more). The late ungated port
registers (+61.6 and +76.9 ps at this estimate) are not moved by the
repair; which registers they are, and whether sign-off agrees, is open.

3. Detailed route
=================

The detailed route of the 1,823 nets started at 13:43 UTC. Its first
iteration, which covers the whole die, ended after 36 min 36 s with
13,792 violations (peak 43.3 GB) and no DRT-1231: every attempt of run
e01 had stopped within that iteration on a scan-enable pin of an untouched
net. The second iteration ended after 37 min 17 s with 2,600 violations
(peak 44.9 GB, with 2 GB of the machine's 47 left free). Full routes of
the same database had 43,980, 6,884 and 5,243 after their first three
iterations (runs p09, r02). The third iteration stopped at half way,
with 2,299 violations, 1 h 26 min into the route::

   [ERROR DRT-1231] Pin g_port\[2\].u_intake.local_response\[28\]$_DFF_P_/SI does not have access point
   [ERROR DRT-1231] Pin g_bank\[1\].u_bank.way0.data_word_b2\[23\]$_DFF_P_/SI does not have access point
   Error: eco.tcl, 322 DRT-1231

Rerouting the scan-enable tree took the stop from the first iteration to
the third, and from scan-enable pins to scan-input pins, which sit on the
chain nets (one per scan flop, about 17,600). No database was written.
In the placed repair (``eco_placed.odb``) both pins' nets (_008878_ and
_011091_) were untouched chain nets, each driven straight by the chain's
previous flop, with their wires kept and no guide, and both flops were
unmoved (PLACED). As in run e01, the router loses the access point of a
pin whose net keeps its wire. Next: route the chain nets of the scan
flops near changed cells again as well, or fall back to ECO_ROUTE = all
(3 h of routing).

