===========================================
p02: placement with the registered B0 select
===========================================

1. Run
======

Commit f7eab69 registers the bank's B0 choice a cycle early: the macro
address select, the lookup grant and the macro read enables are loaded from
the next state of the arrival queues, the pending write, the fill, the scan
and the stall, and B0 keeps only an AND-OR of registered set indices in
front of the macro address. Assertions in the bank compare each select
register with the arbitration it replaces in every cycle. The RTL of
f7eab69 went through ORFS synthesis, floorplan, global and detailed
placement with the flow of f8ab4d8 and ``flow/report_place.tcl``, on two
threads in a work folder of its own (build/banktiming). The unchanged RTL
(before) and the first, uncommitted version of the change (the netlist of
run p01) went through the same flow for comparison. Clocks are ideal and the
SRAM views typical only, so every figure is an estimate.

2. Results
==========

The slack at placement is given in the following table.

================================  ==============  ==============  ==============
Slow corner, placed               Before          First version   f7eab69
================================  ==============  ==============  ==============
Setup WNS / TNS                   -45.2 / -190.2  -47.5 / -309.9  +18.9 / 0.0 ps
Failing endpoints                 11, bank 0      9, bank 0       0
Bank 0 macro address slack        -22.7 ps        -47.5 ps        +96.2 ps
Hold WNS, fast corner             +0.9 ps         +0.8 ps         +0.9 ps
Cells / flops                     79,787 / 17,587 80,260 / 17,609 79,870 / 17,612
SLVT share of cells               3.3%            13.6%           2.9%
Utilization, cells and macros     56.4%           56.4%           56.4%
================================  ==============  ==============  ==============

The report's own lines for f7eab69 were::

   core             505.12 x 100.98 um, 51007 um2
   cells            79870 (area 12871 um2), taps and fill 3392
   setup slow       WNS 18.9 ps, TNS 0.0 ps
   hold  fast       WNS 0.9 ps

The worst path is now in the level-2 walk cache (``u_walker.g_cache[2]``,
+18.9 ps), no longer in the bank.

3. Layout
=========

``runs/p02_registered_b0_placement.png`` shows the placed cells by unit.
Bank 0's arrival queues stand near x = 360 to 405 um, under bank 1's
macros, because both banks' queues for one port share that port's request
bus, while bank 0's macros stand at x = 22 to 172 um. The address path now
passes because only two gates remain in it. Synthesis also merged registers
that are equal in both banks (``clear_scope_q``), so bank 0 is driven from
bank 1's copy about 280 um away, against the plan's rule that the stall and
clear are registered once near each bank. Both are left for the next
placement round (region guidance or a request register for each bank at the
intake, and a keep attribute on the per-bank copies).

4. Not checked
==============

No clock tree, routing or sign-off timing was run on this netlist.
