==================================================
p07: first full pass through clock tree and route
==================================================

1. Run
======

Commits 1f93956, 8abd786 and a867f31 took the frozen RTL (03fde78) from
synthesis through the clock tree and global route, and into detailed
routing, with eight threads::

   make final FLOW_CORES=8

Three changes made the difference against trial c01. The flow reads its own
SDC (``constraints/flow.sdc``), which frees scan_en so that repair sees the
scan output to scan input hold paths. The clock-tree hook inserts the axi_clk
delay chain from the measured gap. A failed legalization after the post-route
repair is retried with a wider window.

2. Constraints found at placement
=================================

Freeing both test pins first gave 23,859 failing setup endpoints at
-367 ps after the tree. Timing the placed database showed two causes::

   Startpoint: test_mode (input port clocked by core_clk)
   Endpoint: g_port[0].u_response.u_output_gate.u_cell   -410.6 ps
   Startpoint: scan_en (input port clocked by core_clk)
   Endpoint: g_port[1].u_response.g_entry[1].u_gate.u_cell   -332.1 ps

test_mode reached every register through the reset bypass and the whole
reset tree, and scan_en reached 17,800 SE pins through its 3-level buffer
tree, each against a 500 ps input budget at 1 GHz. Neither switches in
functional mode. The flow SDC therefore keeps test_mode at 0 and leaves
scan_en's setup to the shift mode, where sign-off times it against the
10 ns shift clock. Its hold and slew are still repaired.

3. Clock tree
=============

The hook's own lines were::

   [INFO FLW-0960] axi_clk mean insertion is 232.8 ps below core_clk's at the slow corner.
   [INFO FLW-0961] One delay buffer adds 31.3 ps.
   [INFO FLW-0963] Inserted 8 axi_clk delay buffers. Gap now 11.2 ps slow, 10.8 ps fast.

An earlier attempt at this netlist rounded the estimate down to 7 buffers
and stopped at 35.4 ps, so the hook now adds buffers one at a time after the
estimate. The tree builder made 212 clock-gate branches and one register
tree with 3,057 sinks. Gated branches arrive up to about 90 ps before the
register tree at the fast corner, and scan chains join flops on both sides.

4. Repair
=========

The following table gives the repair figures of each stage.

=====================  =====================  ============================
Stage                  Setup (slow)           Hold (fast, 10 ps margin)
=====================  =====================  ============================
Tree, before repair    254 endpoints          12,006 endpoints
Tree, after repair     +0.2 ps                -100.7 ps, 9,878 buffers
Global route, after    +0.6 ps                +10.0 ps, 1,881 buffers
=====================  =====================  ============================

Hold repair after global route took 48 of the stage's 57 minutes. The post
route slew repair again left 6 buffers that the legalizer could not place in
its default window (DPL-0036), and the retry placed them with a largest move
of 43.2 um. Global routing converged with no overflow::

   M2              951482        375820           39.50%             0 /  0 /  0
   M4             1002243        383941           38.31%             0 /  0 /  0
   Total          6109695       1551781           25.40%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1078141 um

The placed design held 80,682 cells (12,974 um2) and 15,904 um2 of macros
on a core of 504.95 x 100.98 um, 56.6% utilized, with 3.0% SLVT cells. After
global route it held 104,317 instances, taps included.

5. Detailed route
=================

Detailed routing started at 01:10 UTC and used up to 37 GB. Its first
iterations reported::

   [INFO DRT-0199]   Number of violations = 41585.    (iteration 0, 37 min)
   [INFO DRT-0199]   Number of violations = 6589.     (iteration 1, 49 min)

Iteration 0 had most markers on M2 (12,084 end-of-line keep-out, 4,073
shorts). At the time of this record the router was still in its third
iteration.

6. Not checked
==============

No routed timing, DRC, LVS or sign-off figure exists yet from this run. The
final stage, with its last timing repair, has not run. The 90 ps skew
between gated branches and the register tree drives most of the hold work.
Tighter balance of the gated branches, or chains ordered within each gate's
flops, should cut it before the next pass.
