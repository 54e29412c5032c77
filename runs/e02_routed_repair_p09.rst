=====================================================================
e02: routed repair of p09, every net routed again, signed off worse
=====================================================================

1. Run
======

Commit 167b3ae ran the routed repair on the routed, filled database of
run p09 (``make eco``, eight threads, ``ECO_ROUTE = all``), from
21:52 to 01:41 UTC (3 h 49 min): sign-off's extraction of p09
(``signoff run --only parasitics``), the repair, 3 h 17 min of detailed
routing (peak 43.4 GB), then ORFS's final report and GDS of variant eco.
Against run e01 the repair changed in four ways:

* it reads the flow SDC again on sign-off's extraction, so that the port
  budgets follow the layout's mean clock arrival as sign-off's do, and again
  after every change to the clock network;
* ``flow/axi_balance.tcl`` finds the crossing registers as the own check
  does (a register of the other clock in the fan-in of the data input or the
  fan-out of the output) and adds buffers at the head of axi_clk's chain;
* it moves ungated port registers to a nearer leaf
  (``flow/port_skew_registers.tcl``);
* setup margin 10 ps and hold margin 8 ps, since every net is routed again.

The repair's own lines, on sign-off's extraction of p09 (new nets without
parasitics):

====================================  ==========================================
Step                                  Result
====================================  ==========================================
Before                                setup -23.7 ps, hold -14.1 ps, 105 clock pins over 55 ps (slow)
Clock leaf buffers                    20 leaf nets
Port-register clock gates             none beyond 30 ps (worst +61.6 ps, ungated)
Ungated port registers moved          56 of core_clk, 1 of axi_clk
Crossing registers                    300 of core_clk, 101 of axi_clk
axi_clk at the crossing registers     33.3 ps slow, 28.0 ps fast early; 2 buffers, then -5.3 and +8.9 ps
repair_design                         6 buffers in 6 nets
Input hold buffers                    26
Setup repair                          26 endpoints, 15 cells sized, 3 pin swaps, WNS +10.5 ps
Hold repair                           520 endpoints, 529 buffers, WNS +8.0 ps
Detailed route                        0 violations after 5 iterations, 902,712 um
After (own extraction, RCX rules)     setup -97.6 ps, hold -29.8 ps, 109 clock pins over 55 ps
====================================  ==========================================

Before the run, a trial on p09's extraction (own openroad session) found
the same crossing registers and -5.7 ps slow, +8.6 ps fast after two
buffers. The first buffer reads 14.7 ps and the second 24.0 ps, since the
pin net loses its extracted parasitics when its loads move.

2. Sign-off
===========

The configuration of commit 5541a9e (variant eco, with a [frozen] section
starting from p09's 6_final.odb and keeping logic, ports, pins and
outline)::

   signoff run signoff/oeiras_iommu.toml -j 10 --record --out build/signoff/oeiras_iommu

took 32 min 0 s: SIGNOFF FAIL, 26 checks pass; electrical fails; slack and
clocks open under p09's pending rows.

==========================  ================================  ==================================
Item                        p09 (base)                        e02 (eco)
==========================  ================================  ==================================
Setup, func/SS              -23.7 ps, 10 endpoints            -97.6 ps, 4 endpoints
Hold, FF                    -14.1 ps, 13 endpoints            -30.5 ps, 368 endpoints
Hold, SS / TT               -1.7 ps / -0.03 ps                -19.8 ps / -24.9 ps (shift)
Port skew, func/SS          64.7 ps, 11 of 843                62.9 ps, 23 of 843
Clock slew, TT              69.8 ps, 19 pins                  78.9 ps, 34 pins
Signal slew, SS             2 pins, 334 ps                    6 pins, 668 ps; 2 pins over capacitance
frozen                      n/a                               pass: 583 cells added, 14 resized, 1 moved
IR drop                     0.77%                             0.84% (5.90 mV, VSS)
Power                       149.7 mW                          149.8 mW
DRC, LVS, routing, rtl      pass                              pass
==========================  ================================  ==================================

Own checks (``make signoff-own`` with the same configuration, 10 min 34 s):
all 8 chains shift, no control output unknown after reset, utilization
61.3%, SLVT 3.2%, and the axi_clk balance passes for the first time:
+12 ps at SS and 0 ps at FF at the crossing registers (p09: -36 ps and
-28 ps).

3. Causes, read from the reports
================================

* Setup: the worst path, bank 0 arrival-queue read_index[0] to
  s1_operation[31], runs through ``wire36241`` (HB1xp67), which drives
  17.7 fF with a 299 ps slew in 163 ps. ORFS sets the dont-use cells in
  each of its own stage scripts, not in ``load_design``, so the repair used
  the barred HB1xp67 for 5 wire buffers and HB4xp67 for all 529 hold
  buffers. The same wire buffers (wire36244, wire36245) break the
  capacitance limit and lead the slew misses.
* Hold at FF: the leaf-buffer step took all register clock pins, the SRAMs'
  too, and put a BUFx12 ahead of the walk-cache SRAMs (eco_clknet_1836237
  and eco_clknet_1136230); their write-data inputs then missed hold at 368
  endpoints.
* Clock slew and port skew: the 56 ungated port registers moved onto two
  leaves (clknet_leaf_117 and clknet_leaf_139) without parasitics on the
  changed nets; the worst clock slew is now at u_walker.fab_req_addr[31].
  The chain-2 head in bank 0's valid array (64.7 ps early at p09) stays
  early: sign-off's func-mode timing runs from scan_in[2] to its scan
  input (timing/func/SS/sta.tsv), so it counts as a port register, while
  the flow's port-register list leaves the scan ports out. The last
  register of each chain, before scan_out, was not looked at.
* Hold at SS and TT: u_regs.u_core.ack to u_regs.u_axi_front.request, a
  core_clk to axi_clk crossing, after axi_clk was made later; the repair
  saw the new delay buffers without wire parasitics.

Commit 73c07f0 sets the dont-use cells, leaves SRAM clock pins out of the
leaf buffers and drops the register moves from the repair. Commit f7cc37a
returns sign-off to p09's database. Neither change has been run.

The layout picture is ``e02_routed_repair_p09.png``.
