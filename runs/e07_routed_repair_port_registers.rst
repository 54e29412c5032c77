=====================================================================
e07: routed repair with every port register measured on its own
=====================================================================

1. Run
======

``make eco`` (eight threads, ``ECO_ROUTE = all``) on the routed database
of run r02, with the repair of commit 8b1a742, then ``make eco-vt`` on
its database, the whole sign-off and ``make signoff-own``. Sign-off's
extraction of r02 was the one made for e05 (same database, not made
again).

Run e06 had left one item open, port skew at u_walker.fab_req_addr[22],
a fabric request output register on the ungated core_clk tree, 62.0 ps
after core_clk's mean at SS (limit 50 ps). It was the only sink of a leaf
buffer (clock_leaf_buffer_31_14644, BUFx12) that the tree stage's leaf
step had placed 64 um from its leaf driver. The routed repair moved clock
gates and scan-port registers toward the mean, not ungated port
registers, and its own estimate had put that register at +61.6 ps.

The change (flow/eco_scan_ports.tcl): after the gate step, every port
register, functional or scan, is measured on its own. An early one gets
buffers ahead of its own clock pin, a late one takes its clock from the
tree net ahead of it whose arrival lies nearest to its own less the
offset, as the scan-port registers did in e06. A clock buffer left with
no load by such a move is removed with its net. Scan-port registers keep
the limit of 5% of the period less 20 ps (30 ps on core_clk); functional
ones get 5% less 5 ps (45 ps), since the estimate of a register whose
clock net the repair leaves alone came within 0.4 ps of sign-off's on
e06 (+61.6 against +62.0 ps). No tree net takes more than four moved
registers, and a net behind an odd number of inverters is refused.

A first trial with the 30 ps limit for every port register
(``make eco-placed``, stopped after the moves) would have moved 56
core_clk port registers of +30.6 to +39.7 ps, which sign-off had passed
on e06, 45 of them onto one tree net (clknet_5_26_0_core_clk_regs)::

   [INFO FLW-0958] core_clk: 851 port registers, 10 early and 56 late beyond 30 ps, one at a time.

Run e02 had moved 56 registers onto two leaves and broken the clock slew
limit, so the functional limit was raised to 45 ps and the per-net bound
added before the second trial (12 min 26 s to the placed report), whose
lines equal the run's below.

2. The repair's own lines
=========================

::

   [INFO FLW-0990] Routed: setup -23.7 ps, hold -14.1 ps, 105 clock pins over 55 ps.
   [INFO FLW-0991] Buffered 14 clock leaf nets.
   [INFO FLW-0958] core_clk: 851 port registers, 10 early and 1 late beyond their limits (scan 30 ps, functional 45 ps), one at a time.
   [INFO FLW-0958] axi_clk: 101 port registers, 0 early and 0 late beyond their limits (scan 80 ps, functional 95 ps), one at a time.
   [INFO FLW-0954] u_walker.fab_req_addr\[22\]$_DFFE_PP_: port register +61.6 ps off the mean at the slow corner, clock taken from clknet_5_14_0_core_clk_regs.
   [INFO FLW-0961] Removed clock buffer clock_leaf_buffer_31_14644 (BUFx12_ASAP7_75t_L), left without a load.
   [INFO FLW-0964] u_walker.fab_req_addr\[22\]$_DFFE_PP_: port register -13.2 ps off the mean at the slow corner after its move (+61.6 before).
   [INFO FLW-0990] Clock network repaired: setup -23.7 ps, hold -46.0 ps, 20 clock pins over 55 ps.
   [INFO FLW-0995] Buffered 45 input hold endpoints.
   [INFO RSZ-0032] Inserted 333 hold buffers.
   [INFO FLW-0986] Reset bypass in shift mode: 4 endpoints within 8 ps of a hold miss.
   [INFO FLW-0988] Reset bypass in shift mode: worst hold 8.0 ps after repair.
   [INFO FLW-0992] Repair added or resized 770 cells and swapped the threshold voltage of 16.
   [INFO FLW-0990] Placed repair (extraction and estimate): setup 11.1 ps, hold 8.0 ps, 20 clock pins over 55 ps.
   [INFO FLW-0990] After the ECO (own extraction): setup -22.2 ps, hold 1.6 ps, 36 clock pins over 55 ps.

The ten early scan-port registers got the same buffers as in e06. The
removed buffer's net and instance stay in sign-off's extraction of r02,
which the repair reads at every estimate round, so the timer warns 28
times that it cannot find them (STA-1650, STA-1648); the net no longer
exists, so nothing is timed with it.

The register now hangs on clknet_5_14_0_core_clk_regs (driver
clkbuf_5_14_0_core_clk_regs, BUFx12, at x 178.7 um), beside eleven leaf
buffers, about 62 um west of the register (x 241.2 um); read from the
eco_vt database.

3. Detailed route
=================

Every net routed again from its guide:

=========  ==========  ==============
Iteration  Violations  Wire, um
=========  ==========  ==============
0          43,721      906,998
1          7,065       903,526
2          5,319       902,733
3          232         902,891
4          7           902,906
5          0           902,906
=========  ==========  ==============

Detailed route 2 h 38 min 36 s (peak 44.4 GB); ``make eco`` 3 h 3 min in
all with the final report and GDS.

4. Threshold-voltage repair
===========================

``make eco-vt``, 15 min 31 s with sign-off's extraction of variant eco::

   [INFO FLW-0960] Before: setup -22.2 ps (8 endpoints below 0), hold 1.6 ps (0 endpoints below 0), three corners.
   [INFO FLW-0968] Setup round 1: 14 endpoints below 3.0 ps, 3 cells made faster.
   [INFO FLW-0960] After setup swaps: setup 3.4 ps (0 endpoints below 0), hold 1.6 ps (0 endpoints below 0), three corners.
   [INFO FLW-0965] Swapped the threshold voltage of 3 cells (0 for hold, 0 clock leaf buffers, 3 for setup); none moved, no wire changed.

The layout picture is ``e07_routed_repair_port_registers.png`` (variant
eco; eco_vt has the same layout).

5. Sign-off
===========

signoff/pending was emptied before the run, since e06's only row was the
item this run set out to mend::

   signoff run signoff/oeiras_iommu.toml -j 8 --record --out build/signoff/oeiras_iommu

took 27 min 58 s beside the own checks (a first start was stopped after
a few seconds to empty the pending list)::

   PASS  slack        36 of 36 items passed, 254 s
   PASS  clocks       16 of 16 items passed, 760 s
   PASS  ir           2 of 2 items passed, 1330 s
   PASS  drc          3 of 3 items passed, 1452 s
   SIGNOFF PASS oeiras_iommu: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Worst slack per mode and corner (slack items of report.json):

=====  ==========  ==========  ==========
Mode   Corner      Setup, ps   Hold, ps
=====  ==========  ==========  ==========
func   SS          +3.4        +9.8
func   TT          +175.8      +9.4
func   FF          +252.1      +1.6
shift  SS          +6,042      +9.8
shift  TT          +6,258      +9.4
shift  FF          +6,371      +1.6
=====  ==========  ==========  ==========

==========================  ===============================  ===============================
Item                        e06                              e07
==========================  ===============================  ===============================
Setup, worst                +3.5 ps func/SS                  +3.4 ps func/SS
Hold, worst                 +1.8 ps at FF                    +1.6 ps at FF
Port skew, core_clk func    62.0 ps SS (fails), 48.3 TT      41.0 ps SS, 37.8 TT, 35.9 FF
                            40.4 FF                          (u_walker.fab_req_addr[21])
Port skew, axi_clk func     76.3 ps SS (limit 100)           75.1 ps SS
Clock slew, TT              48.5 ps                          58.2 ps at fab_req_addr[22]
Signal slew, capacitance    pass                             296 ps SS; 14.8 fF
IR drop                     0.77% VDD, 0.71% VSS             0.77% VDD (5.38 mV), 0.71% VSS (4.96 mV)
Power (TT)                  149.8 mW                         149.8 mW
Cell area                   15,270 um2                       15,271 um2
Wire                        902,884 um                       902,907 um
DRC, LVS, routing, rtl      pass                             pass
frozen, gatesim, mutants    pass                             pass
==========================  ===============================  ===============================

The moved register now sets the worst clock pin slew, 58.2 ps at TT
against 60 ps: its clock comes over about 62 um of wire from a tree
buffer. It passes with 1.8 ps to spare; a further repair that adds load
to clknet_5_14_0_core_clk_regs should look at it first.

6. Own checks
=============

``make signoff-own`` on variant eco_vt, 7 min 54 s beside sign-off, all
pass: the 8 chains shift (17,578 scan flops), no control output unknown
after reset, utilization 61.3%, SLVT 3.2% (3,383 of 107,172 cells),
axi_clk's mean insertion +9 ps at SS and -1 ps at FF from core_clk's at
the crossing registers, and the bench's 2000 hits per 1,000 cycles at 7
cycles of latency. core_clk over all registers: insertion 342 to 511 ps,
skew 169 ps at SS; 204 to 306 ps, skew 102 ps at FF.
