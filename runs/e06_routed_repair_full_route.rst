=====================================================================
e06: routed repair with the reset bypass, every net routed again
=====================================================================

1. Run
======

``make eco`` (eight threads, ``ECO_ROUTE = all``, the default) on the
routed database of run r02, with the repair of commit a3874ba: e05's
repair (sign-off's extraction with new and changed nets estimated, the
scan-port step, the axi_clk balance) and one new step, the hold repair of
the reset bypass in shift mode. Then ``make eco-vt`` on its database, the
whole sign-off and ``make signoff-own``. Sign-off's extraction of r02 was
the one made for e05 (same database, so not made again).

Run e05 had routed only the changed nets and stopped in the third
iteration of its detailed route with DRT-1231 on two scan-input pins of
untouched nets. The kit notes (``signoff help closing``, asap7 at 20,000
cells and more) give the cure as destroying those nets' wires too and
routing again; here each attempt of the changed-nets route took 1 h 26 min
to reach the stop, so this run routes every net from its guide, which
converged in run e03.

The new step: with test_mode high, each reset pin passes the reset
synchronizer's bypass select straight to the registers, and the shift
constraints time that path's hold with the pin 0 ps after the clock
outside. The flow constraints hold test_mode at 0, so no repair had seen
it (sign-off of e04: -23.8 ps at shift/FF, axi_rst_n to
u_regs.u_axi_front.request). The repair reads the flow constraints again
with test_mode at 1, the reset pins' hold budget 10 ps early as for every
other input, and the synchronizers' first stages excluded as in the shift
constraints, repairs hold, and reads the flow constraints back.

A first start (15:49 UTC) stopped at that step::

   Error: eco.tcl, 220 list element in braces followed by "]" instead of space

OpenSTA's set_false_path parses its own command text to name the line in
a warning, and fails on a braced pin name before ``]``; the pins now stand
in variables (checked on r02's database in a scratch session, 72
endpoints found without parasitics). The second start (16:14 UTC) is the
run recorded here.

2. The repair's own lines
=========================

Up to the hold repair the lines equal e05's (same database, same
script, eight threads)::

   [INFO FLW-0990] Routed: setup -23.7 ps, hold -14.1 ps, 105 clock pins over 55 ps.
   [INFO FLW-0991] Buffered 14 clock leaf nets.
   [INFO FLW-0958] core_clk: 14 scan-port registers, 10 early and 0 late beyond 30 ps.
   [INFO FLW-0944] Added axi_clk delay buffer 2 (24.0 ps): -6.2 ps slow, 8.3 ps fast.
   [INFO FLW-0990] Clock network repaired: setup -23.7 ps, hold -46.0 ps, 19 clock pins over 55 ps.
   [INFO FLW-0995] Buffered 46 input hold endpoints.
   [INFO RSZ-0032] Inserted 322 hold buffers.
   [INFO FLW-0986] Reset bypass in shift mode: 4 endpoints within 8 ps of a hold miss.
   [INFO FLW-0987]   u_regs.u_axi_front.request$_SDFFE_PN0P_/D: hold slack -21.2 ps
   [INFO FLW-0987]   u_regs.u_axi_front.axi_arready$_SDFF_PN0_/D: hold slack 6.3 ps
   [INFO FLW-0987]   u_regs.u_axi_front.axi_wready$_SDFF_PN0_/D: hold slack 7.6 ps
   [INFO FLW-0987]   u_regs.u_axi_front.axi_awready$_SDFF_PN0_/D: hold slack 7.7 ps
   [INFO RSZ-0032] Inserted 3 hold buffers.
   [INFO FLW-0988] Reset bypass in shift mode: worst hold 8.0 ps after repair.
   [INFO FLW-0992] Repair added or resized 750 cells and swapped the threshold voltage of 16.
   [INFO FLW-0993] Removed the wires of 107251 nets.
   [INFO FLW-0990] Placed repair (extraction and estimate): setup 11.1 ps, hold 8.0 ps, 19 clock pins over 55 ps.

The func repair had mended request's func path (-46.0 ps at the clock
repair) but left its shift path at -21.2 ps, close to sign-off's -23.8 ps
on e04.

3. Detailed route
=================

Every net routed again from its guide, started 16:37 UTC:

=========  ==========  ==============
Iteration  Violations  Wire, um
=========  ==========  ==============
0          43,943      907,027
1          6,910       903,432
2          5,153       902,689
3          196         902,879
4          6           902,884
5          2           902,885
6          1           902,885
7          0           902,884
=========  ==========  ==============

Detailed route 2 h 50 min 58 s (peak 44.2 GB); ``make eco`` 3 h 16 min
in all, peak resident 45.2 GB, with the final report and GDS. r02's full
route had 43,980, 6,884, 5,243, 183, 8 and 0 violations.

4. Threshold-voltage repair
===========================

``make eco-vt``, 15 min 34 s with sign-off's extraction of variant eco
(two threads) and the final report and GDS. Its lines, on that extraction
at SS, TT and FF with the flow constraints::

   [INFO FLW-0960] Before: setup -11.3 ps (3 endpoints below 0), hold 1.8 ps (0 endpoints below 0), three corners.
   [INFO FLW-0961] Hold round 1: 2 endpoints below 3.0 ps, 0 cells slowed.
   [INFO FLW-0968] Setup round 1: 5 endpoints below 3.0 ps, 5 cells made faster.
   [INFO FLW-0960] After setup swaps: setup 3.5 ps (0 endpoints below 0), hold 1.8 ps (0 endpoints below 0), three corners.
   [INFO FLW-0965] Swapped the threshold voltage of 5 cells (0 for hold, 0 clock leaf buffers, 5 for setup); none moved, no wire changed.

e04's run of the same step began at setup -29.6 ps and hold -18.0 ps.

The layout picture is ``e06_routed_repair_full_route.png`` (variant eco;
eco_vt has the same layout).

5. Sign-off
===========

The configuration judges variant eco_vt (its [frozen] section starts
from r02's 6_final.odb)::

   signoff run signoff/oeiras_iommu.toml -j 8 --record --out build/signoff/oeiras_iommu

took 29 min 14 s (peak 14.1 GB) beside the own checks::

   FAIL  slack        36 of 39 items passed, 333 s
           fail pending/hold/*/FF: nothing fails under the pending row oeiras_iommu:slack:hold/*/FF: remove the row
           fail pending/hold/*/SS: nothing fails under the pending row oeiras_iommu:slack:hold/*/SS: remove the row
           fail pending/hold/*/TT: nothing fails under the pending row oeiras_iommu:slack:hold/*/TT: remove the row
   OPEN  clocks       15 of 16 items passed, 833 s
           fail port_skew/func/SS/core_clk: 0.06203 ns (at most 0.05), u_walker.fab_req_addr[22]$_DFFE_PP_/CLK at 0.4884, mean 0.4264; 1 of 843 port registers over
   SIGNOFF FAIL oeiras_iommu (not signed off): 27 passed; failed: slack; open: clocks; not applicable: antenna, rebuilt, levels, faults, record

Worst slack per mode and corner (timing/MODE/CORNER/sta.tsv):

=====  ==========  ==========  ==========
Mode   Corner      Setup, ps   Hold, ps
=====  ==========  ==========  ==========
func   SS          +3.5        +10.1
func   TT          +185.3      +9.4
func   FF          +256.1      +1.8
shift  SS          +6,039      +10.1
shift  TT          +6,253      +9.4
shift  FF          +6,374      +1.8
=====  ==========  ==========  ==========

==========================  ===========================  ===========================
Item                        e04 (eco_vt of e03)          e06 (eco_vt of e06's repair)
==========================  ===========================  ===========================
Setup, worst                +6.5 ps func/SS              +3.5 ps func/SS
Hold, FF                    -12.1 func, -23.8 shift      +1.8 ps, passes
Hold, TT                    -6.1 func, -13.1 shift       +9.4 ps, passes
Hold, SS                    passes func, -0.08 shift     +10.1 ps, passes
Port skew, func/SS core     63.8 ps, 11 of 843           62.0 ps, 1 of 843
Clock slew, TT              passes                       passes
Signal slew, capacitance    pass                         pass
IR drop                     0.77% VDD, 0.71% VSS         0.77% VDD (5.38 mV), 0.71% VSS (4.95 mV)
Power (TT)                  149.8 mW                     149.8 mW (149.77)
Cell area                   15,255 um2                   15,270 um2
DRC, LVS, routing, rtl      pass                         pass
frozen, gatesim, mutants    pass                         pass
==========================  ===========================  ===========================

The three hold rows of signoff/pending were removed and the port-skew row
rewritten to e06's miss. The remaining miss: u_walker.fab_req_addr[22]
(a fabric request output register, so a port register) arrives 62.0 ps
after the mean at SS. Read from the eco_vt database: its clock net
(clock_leaf_net_31_14643) has that register as its only sink, driven by
clock_leaf_buffer_31_14644 (BUFx12_ASAP7_75t_L), which the tree stage's
leaf step (flow/cts_post.tcl) put at the register, 64 um east of the
leaf driver clkbuf_leaf_98_core_clk_regs (BUFx8_ASAP7_75t_L, 10 sinks).
The routed repair moves clock gates and scan-port registers toward the
mean, not ungated port registers, and its own estimate had put the worst
core_clk port register at +61.6 ps. A threshold-voltage swap of the two
buffers was not tried: by reasoning alone, it keeps the 64 um wire and would gain a few
ps of the 12 needed. Taking the register off its own buffer, or the
buffer's input nearer the tree, needs another routed repair.

A check-only run of the rewritten pending list, 11 min 50 s::

   signoff run signoff/oeiras_iommu.toml --only slack,clocks -j 8 --out build/signoff/check_e06

   PASS  slack        36 of 36 items passed, 204 s
   OPEN  clocks       15 of 16 items passed, 707 s
           fail port_skew/func/SS/core_clk: 0.06203 ns (at most 0.05), u_walker.fab_req_addr[22]$_DFFE_PP_/CLK at 0.4884, mean 0.4264; 1 of 843 port registers over [open: ...]
   SIGNOFF PARTIAL oeiras_iommu (not signed off): 1 passed; open: clocks; not run: ...

With that list, the whole run's only item short of SIGNOFF PASS is the
port-skew row.

6. Own checks
=============

``make signoff-own`` on variant eco_vt, 13 min 32 s beside sign-off, all
pass: the 8 chains shift (17,578 scan flops), no control output unknown
after reset, utilization 61.3%, SLVT 3.2% (3,383 of 107,153 cells),
axi_clk's mean insertion +8 ps at SS and -2 ps at FF from core_clk's at
the crossing registers, and the bench's 2000 hits per 1,000 cycles at 7
cycles of latency. core_clk's skew over all registers reads 170 ps at SS
and 102 ps at FF (insertion 340 to 510 ps at SS).
