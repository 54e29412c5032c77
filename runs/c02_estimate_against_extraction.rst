=====================================================================
c02: the flow's estimates of run s02 against sign-off's extraction
=====================================================================

1. Purpose
==========

Sign-off's reading of run s02's routed database failed two classes that
the flow had passed at global route: setup at func/SS on 87 endpoints of
the synchronous reset tree (-39.0 ps), and port skew on 7 registers of
intake 2 (53.0 ps at SS against 50). Runs c02 and t03 read s02's own
databases in OpenROAD, once with the flow's estimate and once with
sign-off's extraction of the routed database (``signoff run ... --only
parasitics``, the SPEF files that the routed repair reads), to find where
the slack was lost. Each ran at four threads beside run s03's first stages;
c02 read the flow constraints of d5dfd66, and t03 ran the flow scripts of
commits f576d50 (reset stage) and beb7da5 (global route hook).

2. Reset tree
=============

The worst path, read on ``5_1_grt.odb`` with the flow constraints, from
``u_core_reset_sync.second_stage`` to
``g_bank[0].u_bank.u_valid.g_group[3].g_set[14].tree[0]``:

=============================  ==================  ===================
Part of the path               Global-route        Sign-off's
                               estimate            extraction
=============================  ==================  ===================
Launch clock at the stage      526.8 ps            517.6 ps
Clock pin to data pin          809.9 ps            870.3 ps
Capture clock                  419.8 ps            395.6 ps
Slack                          +36.5 ps            -39.0 ps
=============================  ==================  ===================

The data path lost 60.4 ps, most of it on the two last reset buffers
(fanouts of 80 and 87, +17.9 ps) and on the far end of the last net
(+28.5 ps in the OA211 behind it, from the slew at its pin). The capture
clock, behind a valid array's clock gate, came 24.2 ps earlier. The stage
itself hung on a leaf of the register tree behind its six latency
buffers, 63 ps after core_clk's mean at SS on sign-off's reading.

So the stage now takes its clock from the tree net ahead of it whose
arrival lies nearest to its own less 100 ps at the slow corner
(``OEIRAS_RESET_EARLY``, ``flow/cts_post.tcl``), before the tree stage's
setup and hold repair. Trial t03 ran that step on s02's ``4_cts.odb`` at
the placement estimate::

   [INFO FLW-0993] u_core_reset_sync.second_stage: clock taken from clknet_3_4_0_core_clk_regs, 373.5 ps at the slow corner (468.2 before).

======================================  ==========  ==========
Worst path through the stage            Before      After
======================================  ==========  ==========
Setup, core_clk, slow                   +27.8 ps    +118.5 ps
Setup, to axi_clk, slow                 +197.5 ps   +288.2 ps
Hold, core_clk, fast                    +75.9 ps    +32.3 ps
Hold, to axi_clk, fast                  +184.4 ps   +140.8 ps
First stage to second stage, setup      not read    +762.2 ps
======================================  ==========  ==========

3. Port registers
=================

Trial t03 measured every core_clk port register as sign-off does (clock
arrival less the mean of all registers, at SS) at three points of s02:
the placement estimate and the global-route estimate of ``5_1_grt.odb``,
and sign-off's extraction of the routed database. By unit, the offsets
and their change from the global-route estimate to the extraction were:

=====================  =====  ================  ================  ================  ==============
Unit                   Regs   Placement (ps)    Global route      Extraction        Change
=====================  =====  ================  ================  ================  ==============
g_port[0] intake       131    +0.6 to +66.6     -17.4 to +52.2    -11.9 to +47.4    -5.0 to +14.6
g_port[1] intake       131    -11.5 to +3.1     -8.4 to +8.2      +6.1 to +14.2     +5.4 to +14.6
g_port[2] intake       131    -15.1 to +12.0    +10.1 to +19.4    +13.4 to +53.0    +2.2 to +33.8
g_port[3] intake       131    -4.9 to +7.1      -4.1 to +5.0      -7.2 to +16.7     -6.9 to +11.7
port responses         204    -13.7 to +38.6    -11.8 to +17.2    -10.7 to +28.1    -5.9 to +13.9
u_walker               111    -12.5 to +19.1    -10.3 to +26.3    +2.1 to +31.0     +2.9 to +18.5
=====================  =====  ================  ================  ================  ==============

Over all 850, the change from the global-route estimate to the extraction
had a mean of +3.1 ps and a standard deviation of 7.0 ps. The seven
registers that failed (``occupancy[0..1]``, ``outstanding[0..3]`` and
``req_ready`` of intake 2) share the register-tree leaf
``clknet_leaf_250_core_clk_regs`` at x = 345 to 351 um on the bottom row,
above intake 2's pins; they stood at +19 ps at the estimate and lost 34 ps,
far more than any other register. The cause on that leaf's wires was not
read. Intake 0's head and tail registers stood at up to +52.2 ps at the
estimate and passed at +47.4 ps once extracted.

So the global route step now measures the port registers again after its
own repair (``flow/grt_post.tcl``): clock gates are moved beyond 25 ps and
single registers beyond 32 ps, each round routed again globally, then
setup and hold are repaired and the guides written again. Trial t03 ran
that hook on s02's global-routed database after a fresh global route::

   [WARNING FLW-0978] g_port\[0\].u_intake.u_head_gate.u_cell: 62 port registers +38.6 ps off the mean, and no earlier tree net is nearer.
   [WARNING FLW-0978] g_port\[0\].u_intake.u_tail_gate.u_cell: 62 port registers +44.1 ps off the mean, and no earlier tree net is nearer.
   [INFO FLW-0958] core_clk: 850 port registers, 2 early and 116 late beyond their limits (scan 32 ps, functional 32 ps), one at a time.
   [INFO FLW-0994] Port registers at global route: 0 buffers ahead of early gates, 12 registers moved to an earlier tree net, 2 clock buffers ahead of early registers, 0 tree buffers left without a load removed.

The 104 late registers not moved are all intake 0's, refused by the limit
of six moved registers on one tree net. Intake 2's seven were within
32 ps at the estimate, so this hook would not have caught s02's miss;
what it catches is a register already late at the estimate. The routed
repair now moves registers only beyond 48 ps, and gates beyond 45 ps.

4. What failed or was not run
=============================

The first version of the hook stopped with signal 8 in
``dpl::Opendp::pointOffMacro`` under ``insert_buffer``, in a session whose
legalizer had not yet run; the hook now runs ``detailed_placement`` first.
The second version ran through in t03. Its repair round took 123 s: 109
endpoints below the 30 ps setup margin (61 cells resized, 50 of them by
threshold voltage) and 230 below the 12 ps hold margin, for 108 hold
buffers, after which the estimate read setup +30.6 ps and hold +11.1 ps.
The trial routed the whole database globally afresh before the hook, so
those counts mix the moves with the new global route. Neither change was
routed in detail here: run s03 is the first to carry both.
