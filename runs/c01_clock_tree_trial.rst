=========================================
c01: first clock-tree trial and axi delay
=========================================

1. Run
======

The placed database of run p01 was copied to a work folder of its own and
taken through the ORFS clock-tree stage with a trial copy of
``flow/cts_post.tcl`` that differs in two points: before the port budgets
are re-sourced it inserts a chain of BUFx4_ASAP7_75t_L cells between the
axi_clk port and the root of its tree, sized from the measured gap of mean
insertion (``mean_clock_arrival`` at the slow corner), and it calls
``repair_timing_helper -max_buffer_percent 60``. The trial script is not part
of the committed flow. Seven threads were used.

2. Clock balance
================

The trial's own lines were::

   [INFO FLW-0960] axi_clk mean insertion is 241.2 ps below core_clk's before the delay chain.
   [INFO FLW-0962] One delay buffer adds 21.8 ps.
   [INFO FLW-0961] Inserted 11 delay buffers on axi_clk; gap now -13.1 ps.

The gap at the slow corner fell from 241 ps to 13 ps, within the
specification's 30 ps. The fast corner and the crossing registers alone were
not measured in this trial. A first attempt with the same idea left the
buffers' outputs joined on one net, because it moved the previous buffer's
output along with the loads. That database was discarded.

3. Repair
=========

Repair after the tree reported the following lines::

   [INFO RSZ-0094] Found 114 endpoints with setup violations.
   [INFO RSZ-0046] Found 18013 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 3757 hold buffers.

The worst setup path before repair ended at the enable of a clock gate in
bank 0's error queue (-39.4 ps). Hold violations reach nearly every flop.
The flow's SDC leaves scan_en free so that shift paths are repaired, and
each scan connection is a short Q to SI path against the tree's skew and the
20 ps hold margin (HOLD_SLACK_MARGIN). The same stage without the larger
buffer allowance stopped with RSZ-0060 (maximum buffer count) in an earlier
trial on the previous netlist.

4. Global route
===============

Global routing of the repaired database converged after its extra
iterations, with no overflow on any layer::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              949835        379319           39.94%             0 /  0 /  0
   M4             1002243        377409           37.66%             0 /  0 /  0
   M7              880023         25823            2.93%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1080497 um

The first iterations had shown overflow on M4 at the pins of the
context-cache macro, whose 256 read-data pins all lie on its west edge. The
router also warned that ``scan_en_inner`` drives 17,796 pins without a
buffer tree (GRT-0281). The stage then stopped in the flow's repair after
global routing: repair_design inserted 45 buffers on 23 nets with slew
violations, and detailed placement could not place 8 of them::

   [INFO DPL-0035]  wire38441
   [ERROR DPL-0036] Detailed placement failed.

The stage took 21 min 37 s on seven threads. No routed database exists from
this trial.

5. Not checked
==============

No routed timing, DRC, LVS or sign-off figure exists from this trial. Next
steps from it: fold the axi_clk delay into the committed clock-tree hook and
check it at both corners, buffer scan_en, reduce hold work on scan paths
(chain order within each clock-gate group, a smaller hold margin with
sign-off's own uncertainty), find where the 8 slew buffers were put (likely
in a blocked channel or beside a macro) and give them room, and widen the
escape of the walk-cache pins.
