=====================================================================
p09: second full pass, with repair margins and port-register balance
=====================================================================

1. Run
======

Commits bd6a4bf and dc4bcd0 took the RTL of the freeze through the whole
flow again with the synthesis of run r01 (``-nofsm -nordff``), eight
threads::

   make final FLOW_CORES=8

Every stage was redone. Against run p07 the flow changed in six ways, each
taken from a loss that p07 showed between the flow's estimate and
sign-off's extraction:

=================================  ==================================  =============================================
Change                             Setting                             Reason in p07
=================================  ==================================  =============================================
Setup margin of every repair       SETUP_SLACK_MARGIN = 30 ps          +0.6 ps at global route, -40.2 ps routed
Slew and capacitance margin        SLEW_MARGIN = CAP_MARGIN = 20 (%)   77 pins over 320 ps once extracted
Input hold budget in the flow      -min -10 ps on the data inputs      input hold -4.1 ps at FF, budget 5 ps apart
Clock leaf buffers after the tree  sinks over 50 ps (slow, estimate)   175.5 ps clock slew at TT on 37 leaf nets
Port-register clock gates          moved beyond 15 ps (estimate)       91 ps port skew at SS behind four gates
axi_clk delay chain                aimed 10 ps below core_clk's mean   31 ps at the crossing registers, routed
=================================  ==================================  =============================================

A first start of the clock-tree stage stopped in the port-register step
with ``[ERROR EST-0104] inconsistent parasitics state``: a buffer was
inserted after a clock pin had been moved in the database. The step now
inserts its buffers first and estimates again between clocks (dc4bcd0).

2. Synthesis and placement
==========================

Synthesis gave 82,370 cells and 27,218.1 um2 (``synth_stat.txt``), as in
run r01. The floorplan at 54% and 5:1 gave a die of 509.495 x 105.355 um
and a core of 505.17 x 100.98 um (51,012 um2, ``IFP-0100`` to ``IFP-0102``).
Scan stitched 8 chains (2,496 or 2,497 flops on chains 0 to 6, 104 on
chain 7) with a 1,092-buffer scan-enable tree in 3 levels.

3. Clock tree
=============

The hook's own lines::

   [INFO FLW-0965] Buffered 35 clock leaf nets over 50 ps at the slow corner; 51 clock pins remain over it.
   [INFO FLW-0977] core_clk: worst port register +65.8 ps off the mean at the slow corner; 8 clock gates moved.
   [INFO FLW-0977] core_clk: worst port register +65.5 ps off the mean at the slow corner; 1 clock gates moved.
   [INFO FLW-0963] Inserted 9 axi_clk delay buffers. Gap now -10.9 ps slow, -2.7 ps fast.

The first pass moved the clocks of four late gates (ports 0, 1 and 2, +28
to +47 ps) to earlier tree nets and put buffers ahead of four early ones
(port 3 and the walker's response gate, -22 to -31 ps); the second pass
moved one more. The worst port register left, +65.5 ps, is not behind a
gate: an OpenROAD session that sourced ``flow/port_skew.tcl`` on the
stage's database, at the placement estimate, shows the walker's
fabric request address registers 43 to 56 ps late on two register-tree
leaves and on one of the new leaf buffers, and 8 axi_clk write-data
registers 38 to 42 ps late on two leaf buffers. The leaf buffers thus
traded slew for latency on those registers. Such registers are moved by
the routed repair's second step (``flow/port_skew_registers.tcl``), not
by the tree's hook.

Repair after the tree met setup at its 30 ps margin (1,071 endpoints,
239 cells resized) and inserted 11,456 hold buffers, against 9,878 in p07.

4. Global route
===============

Global routing had no overflow on any layer (1,083,616 um). Its repair
fixed 509 setup endpoints to the 30 ps margin and inserted 6,756 hold
buffers (3,635 s), against 1,881 in p07; the rest of the stage took 11
minutes. An OpenROAD session on the stage's database, with parasitics
estimated from the global route, gave
setup +16.8 ps, hold +7.4 ps (with the flow's 10 ps earlier inputs), TNS
0, the worst core_clk port register +56.3 ps off the mean and axi_clk's
mean 11.5 ps after core_clk's, at the slow corner.

5. Detailed route
================

Detailed routing started at 16:53 UTC on eight threads and took 3 h 22 min
at a peak of 41.2 GB. Its iterations reported::

   [INFO DRT-0199]   Number of violations = 43980.    (iteration 0, about 50 min)
   [INFO DRT-0199]   Number of violations = 6884.     (iteration 1, about 57 min)
   [INFO DRT-0199]   Number of violations = 5243.     (iteration 2, about 52 min)
   [INFO DRT-0199]   Number of violations = 183.
   [INFO DRT-0199]   Number of violations = 8.
   [INFO DRT-0199]   Number of violations = 0.

against 41,585, 6,589 and 5,027 in p07's first three. The final stage and
the GDS followed; ``make final`` took 290 min 38 s in all (``time``), the
clock-tree stage counted from its third start.

6. Sign-off
===========

The whole run on the routed database and GDS of dc4bcd0's flow::

   signoff run signoff/oeiras_iommu.toml -j 12 --record --out build/signoff/oeiras_iommu
   SIGNOFF FAIL oeiras_iommu (not signed off): 24 passed; failed: rtl, slack; open: clocks, electrical

It took 26 min 40 s. A first start stopped its ``frozen`` check with
``frozen.start is the final layout itself``: the configuration's
``[frozen]`` section, written for the routed repair, named the base
layout, which is also the final one here. The section was taken out until
the repair is judged, and the run was started again. The following table
gives the result by check against p07.

==================  =====================================  =========================================
Check               p09                                    p07
==================  =====================================  =========================================
rtl                 all items pass; fails only on the two  4,003 of 17,620 register next states
                    pending rows that nothing fills        unmatched
slack, setup SS     -23.7 ps, 10 endpoints, -120 ps        -40.2 ps, 21 endpoints, -264 ps
slack, hold FF      -14.1 ps, 13 endpoints (func)          -4.1 ps, 19 endpoints
slack, hold SS/TT   -1.7 ps (2) / -0.03 ps (1)             pass
clocks, port skew   64.7 ps at SS, 11 of 843 registers     91 ps at SS
clocks, slew TT     69.8 ps, 19 of 17,582 pins             175.5 ps, 78 pins
electrical, slew    2 pins over 320 ps, worst 334 ps       77 pins, worst 396 ps
ir                  0.77% (5.38 mV) on VDD                 0.77% (5.4 mV)
power               149.7 mW                               149.4 mW
drc, lvs, routing   pass, pass, pass (902,008 um)          pass, pass, pass (900,376 um)
others              pass                                   pass
==================  =====================================  =========================================

The worst setup paths start at the core reset synchronizer's second stage
and end at bank 0 valid-group registers (-23.7 to -2.5 ps), and two start
at bank 0 arrival-queue read indexes and end at ``s1_operation``
(-19.7 and -15.9 ps). Every hold miss ends at a scan input (SI) of
``g_bank[0].u_bank.request``: bank 0 error records to request[37], [42]
and [19] (-14.1 to -11.6 ps at FF). The worst port register is early, not
late: ``g_bank[0].u_bank.u_valid.g_group[14].g_set[5].tree[1]`` at
0.3622 ns against the mean of 0.4269 ns.

The rtl check now proves every register, output and macro input that it
compared (115 of 55,364 compare points rest on 20,000 random cycles, at
SRAM write-data pins); it fails only because signoff/pending still held
its two p07 rows, which were removed.

With signoff/pending rewritten for p09, a check-only run
(``--only slack,clocks,electrical --out build/signoff/pending_check``,
12 min 59 s) reported all three as OPEN: every failing item now stands
under a pending row.

7. Own checks
=============

``make signoff-own`` on the same database (10 min 26 s) gave: all 8
chains shift (17,578 scan flops, chains 3 and 6 inverted); no control
output unknown after reset (16 outputs, cycles 10 to 415); utilization
61.2% (cells 15,211, taps 99 and macros 15,904 of 51,012 um2); SLVT 3.2%
(3,367 of 106,404 cells); core_clk skew 142 ps at SS and 89 ps at FF,
axi_clk 60 and 39 ps; hit throughput 2000 per 1,000 cycles. It failed one
item::

   FAIL   balance_slow           axi_clk mean insertion -36 ps from core_clk's at the crossing registers, limit 30 ps

(-28 ps at FF passes). The tree hook aims axi_clk's chain at the mean of
all core_clk registers (411 ps at SS), while this check counts core_clk's
300 crossing registers (429 ps): the target of -10 ps at the hook's
estimate was taken against the wrong mean. The hook should measure at the
crossing registers; not changed in this run.

A first start of ``make signoff-own`` began synthesis again, since the
stage sums held ``FLOW_CORES=8`` from the command line and the own checks
call the flow without it. It was stopped within the floorplan; the
rewritten synthesis netlist and database were byte for byte the same, the
sums were written anew with the flow's command (every input hash checked),
and ``flow/flow.mk`` now leaves ``FLOW_CORES`` out of them.

8. Next
=======

The routed repair (``make eco``, every net routed again) on this database:
hold buffers at the 27 SI endpoints, setup repair on the 10 endpoints,
leaf buffers for the 19 clock pins, repair_design for the 2 slew pins, and
the port-skew step for the early valid-group registers.
