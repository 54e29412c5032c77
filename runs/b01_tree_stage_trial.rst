=====================================================================
b01: the new tree stage and global route, trial up to global route
=====================================================================

1. Run
======

``make final`` from an empty build folder, eight threads, with the flow
of commit 99619bf up to placement and of 1ac6b2e from the tree stage on
(the tree stage had not started when its later changes landed), stopped
by hand once the global-route database was written, so that the
one-command run s01 could have the machine. It carries the first, smaller free rows (50 um by 4 rows beside
each intake, 80 um by 6 beside the register block).

What changed against run r02, in the order of the flow:

* Spare cells and free rows beside each intake and the register block
  (``flow/spares.tcl``, after global placement).
* After the tree: the scan chains reordered by clock leaf
  (``flow/scan_reorder.tcl``), every clock gate whose registers lie more
  than 20 ps off the clock's mean moved once (``flow/port_skew.tcl`` over
  all registers), each port register held within 30 ps of the mean on its
  own (``flow/eco_scan_ports.tcl``, until now only in the routed repair),
  and the reset bypass's hold in shift mode repaired (until now only in
  the routed repair).
* Hold margin 8 ps in place of 10 (run h01).
* Global-route adjustments of 0.40 on M2 and 0.35 on M3 (run rt01).

2. The tree stage's own lines
=============================

::

   [INFO FLW-0965] Buffered 41 clock leaf nets over 50 ps at the slow corner; 167 clock pins remain over it.
   [INFO FLW-0813] Scan chains reordered by clock leaf (2496 2496 2496 2497 2496 2496 2497 104 flops): 8327 leaf changes before, 3264 after; 4 unloaded buffers removed.
   [INFO FLW-0977] core_clk: worst register +90.2 ps off the mean at the slow corner; 133 clock gates moved.
   [INFO FLW-0977] core_clk: worst register +59.9 ps off the mean at the slow corner; 5 clock gates moved.
   [INFO FLW-0977] core_clk: worst register +49.0 ps off the mean at the slow corner; 1 clock gates moved.
   [INFO FLW-0958] core_clk: 850 port registers, 0 early and 1 late beyond their limits (scan 30 ps, functional 30 ps), one at a time.
   [INFO FLW-0963] Inserted 10 axi_clk delay buffers. Gap now -12.0 ps slow, -3.9 ps fast.
   [INFO RSZ-0046] Found 4087 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 8043 hold buffers.
   [INFO FLW-0988] Reset bypass in shift mode: worst hold 8.0 ps after repair.

Of the 133 gates of the first pass, 61 were early and got one to three
buffers ahead, 72 were late and took their clock from a tree net ahead.
The one late port register was u_walker.fab_req_addr[22] again, behind a
leaf buffer of the slew step (+49.0 ps, then +14.1 ps on a leaf net).

3. Against run r02
==================

=====================================  ==================  ==================
Item                                   r02                 b01
=====================================  ==================  ==================
Endpoints below the hold margin,       12,051              4,087
after the tree
Hold buffers after the tree            11,456              8,047
Setup endpoints below the margin,      1,071               235
after the tree
Tree stage                             7 min 45 s          11 min 50 s
Global route overflow                  0                   0
Hold endpoints at global route         4,044               737
Hold buffers at global route           6,756               509
repair_timing at global route          4,138 s             540 s
Global-route stage                     1 h 18 min          21 min 1 s
Hold buffers in all                    21,479              8,556
=====================================  ==================  ==================

Traced after the tree (odb, each chain of hold buffers followed through
the logic to its registers), the 8,047 buffers served SRAM write data
(2,653), scan inputs (2,477), register data inputs (2,245), paths to more
than one kind (512), other SRAM inputs (82) and paths deeper than six
gates (78). The SRAM inputs hold for 50 ps in the macros' view, so each
write-data pin takes several buffers. Clocking the SRAMs from a tree net
ahead of their registers' leaves would cut those and help the read paths'
setup; it was not tried.

The flow's own report on the global-route database (``make flow-report``,
placement estimate): 94,246 cells, utilization 59.3%, SLVT 3.6%, setup
+10.4 ps at the slow corner.

4. SRAM clocks ahead of their registers
=======================================

The tree stage hangs each SRAM's clock pin on the register-tree leaf
nearest its pin. On run r02's placement that left the SRAMs' clock
arrivals between 413 and 551 ps at the slow corner, against a mean of
426.4 ps over the registers. A scratch copy of the tree stage (three
threads, r02's placement) moved each SRAM's clock pin to the tree net
ahead of it whose arrival lay nearest 20 ps before the mean: 15 of the 19
SRAMs moved, to 404 to 415 ps, and one walk cache to 336 ps. Hold buffers
after the tree rose from 5,271 to 7,889 (3,996 endpoints below the margin
against 4,026). Which paths took the added buffers was not traced (the
read paths from the SRAMs, launched earlier, are the likely ones). The
SRAMs stay on their nearest leaves.

5. Delay cells for hold
=======================

The dont-use list bars the platform's delay cells (HB1xp67 to HB4xp67)
with every other weak cell, so hold repair strings BUFx2 cells. A second
scratch copy of the tree stage (three threads, r02's placement, beside a
copy of the unchanged stage as the reference) repaired setup first and
then hold with the delay cells freed:

=================================  ===============  ===============
Item                               Reference        Delay cells
=================================  ===============  ===============
Endpoints below the hold margin    4,025            4,025
Hold cells after the tree          7,898 BUFx2      3,979 (3,918 HB4xp67, 61 BUFx2)
Instances after the tree           96,265           92,346
Worst hold after the repair        +8.0 ps          -28.0 ps (one scan input, RSZ-0064)
=================================  ===============  ===============

The one scan input left is for the repair at global route, which keeps
the flow's cells. The tree stage takes the delay cells from commit
following this record; runs b01 and s01 do not have them.

6. Not done
===========

Detailed route, the routed repair and sign-off were not run on this
database. Clock pins over the 50 ps leaf limit after the leaf step rose
from 51 (r02) to 167; the routed repair takes those over 55 ps.
