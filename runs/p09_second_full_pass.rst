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

Detailed routing started at 16:53 UTC on eight threads. Its iterations
reported::

   [INFO DRT-0199]   Number of violations = 43980.    (iteration 0, about 50 min)
   [INFO DRT-0199]   Number of violations = 6884.     (iteration 1, about 57 min)
   [INFO DRT-0199]   Number of violations = 5243.     (iteration 2, about 52 min)

against 41,585, 6,589 and 5,027 in p07, whose route then ended clean. At
the time of writing, iteration 3 was running (3,940 violations at 40%).
Memory stayed under 40 GB.

6. Stage times
==============

Synthesis 3.5 min, floorplan 1.2 min, placement 10.5 min (global placement
7.8), clock tree 9.5 min, global route 71.5 min (hold repair 60.6), and
detailed route over 3 h, on eight threads (``Elapsed`` lines of the
stage logs).

7. Not yet done
===============

The routed database, its extraction, the whole sign-off run and the own
checks on it had not been made when this record was written; they are
added here once they exist. The layout picture is therefore not
committed for this run.
