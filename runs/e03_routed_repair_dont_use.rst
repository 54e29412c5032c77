=====================================================================
e03: routed repair of p09 with the flow's dont-use cells, every net
routed again
=====================================================================

1. Run
======

Commit 263251a ran the routed repair (``make eco``, eight threads,
``ECO_ROUTE = all``) on the routed, filled database of run p09, from
03:28 to 06:48 UTC (3 h 20 min): the repair, 3 h 3 min of detailed
routing (peak 43.6 GB), then ORFS's final report and GDS of variant eco.
Sign-off's extraction of p09 was the one made for run e02, since p09's
database had not changed (``make`` now keeps it as a target of its own).
Against run e02 the repair changed in three ways (commit 73c07f0):

* it sets the flow's dont-use cells (``DONT_USE_CELLS``), which ORFS sets
  only in its own stage scripts, so no HB1xp67 wire buffer and no HB4xp67
  hold buffer is used;
* the clock leaf-buffer step leaves SRAM clock pins on their leaves;
* ungated port registers are not moved between leaves.

A first start of 73c07f0 stopped after 17 minutes at an unclosed bracket
in the SRAM test (``invalid bareword "isBlock"``); 263251a closes it.

The repair's own lines, on sign-off's extraction of p09 (new nets without
parasitics):

====================================  ==========================================
Step                                  Result
====================================  ==========================================
Before                                setup -23.7 ps, hold -14.1 ps, 105 clock pins over 55 ps (slow)
Clock leaf buffers                    14 leaf nets (e02: 20, SRAM pins now left out)
Crossing registers                    300 of core_clk, 101 of axi_clk
axi_clk at the crossing registers     32.6 ps slow, 27.7 ps fast early; 2 buffers, then -6.0 and +8.6 ps
repair_design                         6 buffers in 6 nets
Input hold buffers                    27
Setup repair                          25 endpoints, 14 cells sized (11 by Vt), 3 pin swaps, WNS +10.5 ps
Hold repair                           498 endpoints, 513 buffers, WNS +8.0 ps
Detailed route                        0 violations after 3 h 3 min, 902,366 um
After (own extraction, RCX rules)     setup -29.6 ps, hold -18.0 ps, 29 clock pins over 55 ps
====================================  ==========================================

2. Sign-off
===========

With the configuration of commit 5541a9e (variant eco, [frozen] from
p09's 6_final.odb)::

   signoff run signoff/oeiras_iommu.toml -D variant=eco -j 8 --out build/signoff/e03

took 30 min 56 s: SIGNOFF FAIL, 27 checks pass; clocks and electrical
fail, slack open. Electrical fails only because its pending row (p09's two
slew pins) has nothing left under it, and clocks partly for the same
reason (clock slew).

==========================  ================================  ==================================
Item                        p09 (base)                        e03 (eco)
==========================  ================================  ==================================
Setup, func/SS              -23.7 ps, 10 endpoints            -29.6 ps, 2 endpoints (-48.5 ps in all)
Hold, func/FF               -14.1 ps, 13 endpoints            -18.0 ps, 7 endpoints
Hold, func/SS / TT          -1.7 ps / -0.03 ps                -12.1 ps / -15.5 ps
Hold, shift/SS / TT / FF    -1.7 / -0.03 / -14.1 ps           -23.0 / -27.2 / -32.9 ps
Port skew, func/SS core     64.7 ps, 11 of 843                63.8 ps, 11 of 843
Clock slew, TT              69.8 ps, 19 pins                  45.2 ps, passes
Signal slew, capacitance    2 pins over 320 ps                pass
frozen                      n/a                               pass (logic, ports, pins, outline)
IR drop                     0.77%                             0.77% VDD, 0.71% VSS
Power                       149.7 mW                          149.8 mW
Cells (size check)          n/a                               74,150 (buffers and ties aside)
DRC, LVS, routing, rtl      pass                              pass
==========================  ================================  ==================================

The repair's own extraction (setup -29.6 ps, hold -18.0 ps) again matched
sign-off's worst setup and func/FF hold to 0.1 ps.

3. Causes, read from the reports
================================

* Setup: the worst path is again in bank 0's arrival queue,
  read_index[1] to s1_operation[54]; the full reroute moved it from the
  repair's +10.5 ps to -29.6 ps.
* Hold: every remaining miss ends at u_regs.u_axi_front.request's data
  input. In func mode from u_regs.u_core.ack (core_clk to axi_clk), in
  shift mode from axi_rst_n, whose hold the flow SDC leaves out (it is
  asynchronous in func mode, and reaches registers only through the
  test-mode bypass). The capture clock runs through ``eco_clkbuf_1136231``,
  a leaf buffer of this repair, which takes 40.6 ps at FF
  (timing/func/FF/hold.rpt); the data path has three cells (OR2x2_R,
  AND4x1_SL, a BUFx2_R hold buffer). The repair saw that buffer without
  wire parasitics.
* Port skew: the chain-2 head in bank 0's valid array is still 63.8 ps
  before the mean at SS; at TT and FF every port register is within 50 ps.

The routed database of e03 is the start of the threshold-voltage repair,
run e04. The layout picture is ``e03_routed_repair_dont_use.png``.
