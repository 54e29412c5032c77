=====================================================================
e04: threshold-voltage repair of e03, no cell moved and no wire changed
=====================================================================

1. Run
======

``make eco-vt`` (``flow/eco_vt.tcl``, commit 21fa2c0) reads sign-off's
extraction of run e03 (``signoff run --only parasitics -D variant=eco``,
two threads) at SS, TT and FF, and swaps cells between their LVT, RVT and
SLVT flavours, which share one layout. It writes variant eco_vt and checks,
before writing, that no cell was added, removed, moved or given another
footprint and that no connection changed. Each swap is kept only where it
helps its endpoint and the worst slack through the cell and its drivers
does not fall below both its old value and a 3 ps margin.

Three attempts, all on e03's database:

=======  =============================================  ==========================================
Attempt  Script                                         Result
=======  =============================================  ==========================================
1        setup by repair_timing (vt_swap alone), hold   segmentation fault in repair_timing's Vt move:
         by own swaps                                   GlobalRouter::addDirtyNet from dbInst::swapMaster
2        setup and hold by own swaps (replace_cell)     setup -29.6 to +6.5 ps, hold -18.0 to -14.6 ps;
                                                        9 cells; not signed off (stopped for attempt 3)
3        as 2, and faster flavours for the repair's     setup +6.5 ps, hold -12.1 ps, 6 endpoints below 0;
         clock leaf buffers ahead of registers that     13 cells, 8 min 56 s in all with the final
         still miss hold                                report and GDS
=======  =============================================  ==========================================

Attempt 3's lines (three corners, sign-off's extraction)::

   Before: setup -29.6 ps (2 endpoints below 0), hold -18.0 ps (7 endpoints below 0), three corners.
   Hold round 1: 17 endpoints below 3.0 ps, 2 cells slowed.
   After hold swaps: setup -29.6 ps (2 endpoints below 0), hold -14.6 ps (7 endpoints below 0), three corners.
   0 endpoints fell below 0 ps of hold during the swaps.
   eco_clkbuf_1136231 (BUFx12_ASAP7_75t_L ahead of u_regs.u_axi_front.request$_SDFFE_PN0P_/D): BUFx12_ASAP7_75t_SL, hold -14.6 to -12.1 ps.
   After leaf-buffer swaps: setup -29.6 ps (2 endpoints below 0), hold -12.1 ps (6 endpoints below 0), three corners.
   Setup round 1: 3 endpoints below 3.0 ps, 7 cells made faster.
   After setup swaps: setup 6.5 ps (0 endpoints below 0), hold -12.1 ps (6 endpoints below 0), three corners.
   Swapped the threshold voltage of 13 cells (3 for hold, 4 clock leaf buffers, 7 for setup); none moved, no wire changed.

Before the run, four trials on p09's routed database with placement
parasitics (no sign-off extraction fitted in memory beside e03's
detailed route) found three faults of the first script: path objects do
not outlive a netlist change (a crash in Path::vertex), the timer's
worst-slack figure goes stale across replace_cell (-678 ps read where no
endpoint failed), and slowing launching flops (1,621 scan flops) changes
the clock tree's load, which moved an SRAM address path from +9.1 to
-4.0 ps. Registers, clock gates and macros are therefore left alone by the
logic swaps.

2. Sign-off
===========

The configuration judges variant eco_vt (its [frozen] section starts
from p09's 6_final.odb)::

   signoff run signoff/oeiras_iommu.toml -j 8 --record --out build/signoff/oeiras_iommu

took 25 min 58 s beside the own checks: SIGNOFF FAIL, 26 checks pass;
slack, clocks and electrical fail. Of those, the setup row, the clock-slew
row and the signal-slew row of signoff/pending had nothing under them any
more; the rows were rewritten to e04's misses.
A check-only run of slack, clocks and electrical against the rewritten rows
was started and did not finish before the build machine was replaced; the
rows stand unchecked by a run of their own.

==========================  ===========================  ===========================  ===========================
Item                        p09 (base)                   e03 (eco)                    e04 (eco_vt)
==========================  ===========================  ===========================  ===========================
Setup, worst                -23.7 ps func/SS, 10 ends    -29.6 ps func/SS, 2 ends     +6.5 ps func/SS, passes
Hold, FF                    -14.1 ps, 13 ends            -18.0 func, -32.9 shift      -12.1 func, -23.8 shift, 5 ends
Hold, TT                    -0.03 ps, 1 end              -15.5 func, -27.2 shift      -6.1 func, -13.1 shift, 1 end
Hold, SS                    -1.7 ps, 2 ends              -12.1 func, -23.0 shift      passes func, -0.08 shift, 1 end
Port skew, func/SS core     64.7 ps, 11 of 843           63.8 ps, 11 of 843           63.8 ps, 11 of 843
Clock slew, TT              69.8 ps, 19 pins             45.2 ps, passes              passes
Signal slew, capacitance    2 pins over 320 ps           pass                         pass
frozen                      n/a                          pass                         pass
IR drop                     0.77%                        0.77% VDD, 0.71% VSS         0.77% VDD, 0.71% VSS
Power (TT)                  149.7 mW                     149.8 mW                     149.8 mW
DRC, LVS, routing, rtl      pass                         pass                         pass
==========================  ===========================  ===========================  ===========================

The hold misses at FF, read from timing/MODE/FF/sta.tsv: u_regs.u_axi_front.request's
data input (from u_regs.u_core.ack in func, -12.1 ps; from axi_rst_n in
shift, -23.8 ps), and four scan inputs: request_wdata[27] to
request_wdata[23] (-9.9 ps), and three at -1.0 to -1.4 ps, behind the
leaf buffers that attempt 3 made faster. The script found no further
swap on the request endpoint's data path that kept its limits (the cells
left on that path were not read again before the build machine was
replaced), so a hold buffer there, or taking request off its leaf buffer,
needs another routed repair. In shift mode the path from axi_rst_n runs through
the test-mode reset bypass, whose hold the flow SDC leaves out (the pin is
asynchronous in func mode), so no repair of the flow has seen it.

3. Own checks
=============

``make signoff-own`` on variant eco_vt, 8 min 30 s, all pass: the 8 chains
shift (17,578 scan flops), no control output unknown after reset,
utilization 61.3%, SLVT 3.2% (3,385 of 106,966 cells), axi_clk's mean
insertion +8 ps at SS and -1 ps at FF from core_clk's at the crossing
registers, and the bench's 2000 hits per 1,000 cycles at 7 cycles of
latency. core_clk's skew over all registers reads 170 ps at SS and
102 ps at FF.

The layout picture is ``e04_threshold_voltage_repair.png``.
