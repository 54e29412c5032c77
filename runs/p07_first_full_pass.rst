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

Detailed routing started at 01:10 UTC, used up to 39 GB and took 2 h 34 min
on eight threads. Its iterations reported::

   [INFO DRT-0199]   Number of violations = 41585.    (iteration 0)
   [INFO DRT-0199]   Number of violations = 6589.     (iteration 1)
   [INFO DRT-0199]   Number of violations = 5027.     (iteration 2)
   [INFO DRT-0199]   Number of violations = 174.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.        (guide tiles, last)

Iteration 0 had most markers on M2 (12,084 end-of-line keep-out, 4,073
shorts). Iterations 0 to 2 took 37, 49 and about 40 minutes.

6. Routed timing
================

The final stage extracted the routed database and read the SPEF at each
corner under the flow's SDC (scan_en free)::

   [INFO FLW-0980] Routed: worst setup slack -40.2 ps, worst hold slack -13.6 ps.
   tns max -264.43

The following table gives the worst paths.

========================================================  ===============  =========
Path                                                      Check            Slack
========================================================  ===============  =========
u_core_reset_sync second stage to bank 0 fill clock gate  setup, slow      -40.2 ps
error log event_valid[1] to log_entry[22]                 setup, slow      -34.0 ps
bank 1 clear_start_q to bank 0 valid group 15 clock gate  setup, slow      -16.3 ps
scan_en to walk cache 1 e_set[3]                          hold, slow       -13.6 ps
axi_wstrb[3] to request_wstrb[3]                          hold, fast       +10.5 ps
========================================================  ===============  =========

The scan_en hold paths exist only with scan_en free. Sign-off holds it by
case analysis in both modes, so they are not sign-off paths. The setup
misses are functional.

A last repair on the routed database was tried in the final stage. The
repair itself met both checks in its own estimate (setup -40.2 to +0.2 ps
with 25 resized cells, hold -13.6 to +4.1 ps with 65 buffers), but no wire
of a touched net was freed, and the detailed route that followed reported
1,577,569 markers at 30% of its first iteration and grew to 47 GB. It was
stopped and withdrawn (commit after a867f31), and the final stage was run
again without it.

7. Trial p08
============

A variant with ``-balance_levels`` added to the tree builder's arguments
(``FLOW_VARIANT=p08``) gave the same tree: the same axi_clk gap (232.8 ps
before the chain), 12,006 hold endpoints and 9,878 hold buffers after the
tree. It was stopped at global route.

8. Sign-off
===========

The first whole sign-off run stopped in its netlist checks, since the scan
enable tree named each buffer and its output net alike::

   ERROR: Cannot add cell `\scan_enable_0_0' because a signal with the same name was already created

The final stage now renames such nets (1,092). The second run then failed
routing on 31,298 M2 minimum-area markers and DRC on 32,898 V1 enclosures,
with the tool's note that no wire had a patch: the routed timing readout in
the final stage had run extract_parasitics before the final database was
written, which drops the router's patches. It also lost the parasitics of
the 16 scan port buffers, whose bracketed names (scan_in[0]_buffer) do not
survive a SPEF round trip. Both were fixed in the final stage (f757598),
with the shift-mode hold exception at the synchronizers' first stages, and
the whole run was repeated::

   signoff run signoff/oeiras_iommu.toml -j 12 --record --out build/signoff/oeiras_iommu
   SIGNOFF FAIL oeiras_iommu (not signed off): 24 passed; failed: rtl, slack, clocks, electrical

It took 30 min 9 s. The following table gives its result by check.

==================  ======  ============================================================
Check               Result  Figure or first failing item
==================  ======  ============================================================
design, bench       pass    bench 13 of 13, 2000 hits per 1,000 cycles, latency 7
coverage, mutants   pass    as run m02
gatesim             pass    18 of 18
equiv               pass    6 of 6 (final netlist against synthesis)
rtl                 fail    4,003 of 17,620 register next states unmatched; 308 of 308 outputs proved
structure           pass    7 of 7
crossings           pass    4 of 4
placement, macros   pass    4 of 4, 11 of 11
grid, ir            pass    0.77% static drop (5.4 mV), fed at the 47 M9 pin shapes
power               pass    149.4 mW (macros 132.9 mW)
routing             pass    6 of 6, 900,376 um of signal wire
drc, lvs            pass    3 of 3, 7 of 7
slack               fail    setup -40.2 ps at SS (21 endpoints); hold -4.1 ps at FF (19)
clocks              fail    port skew 91 ps at SS (limit 50); clock slew 175.5 ps at TT (limit 60)
electrical          fail    77 pins over the 320 ps slew limit at SS, worst 396 ps
sdc, constrained    pass    21 of 21, 19 of 19
exceptions          pass    3 of 3
==================  ======  ============================================================

Each failing item stands in signoff/pending with its figure and cause. The
own checks (``make signoff-own``, on the database before the last final
stage) gave: every chain shifts (8 chains, 17,602 flops), no control output
unknown after reset, utilization 60.9%, SLVT 2.8%, core_clk skew 189 ps at
SS and 99 ps at FF, and axi_clk's mean insertion at the crossing registers
31 ps below core_clk's at SS (limit 30 ps, FAIL) and 29 ps at FF.

9. Not checked
==============

The own checks were not repeated on the final database of f757598; its
changes rename nets and instances and restore the router's patches only.
`make signoff` was not timed from a clean checkout.
