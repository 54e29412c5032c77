=====================================================================
t08: routed repair by swaps first, and line-end patches at its markers
=====================================================================

1. Run
======

Trial t08 ran the routed repair of the working tree on the way to the
commit that carries this record, on run s06's routed database (a copy of
s06's clean clone, whose stage sums were kept, so that ``make eco-vt``
redid the repair alone), at four threads beside run s07::

   ECO_CORES=4 make eco-vt

The repair (``flow/eco.tcl``) now tries a swap between threshold-voltage
flavours before it adds a cell, since a swap keeps the layout and sends
no net to the router:

* a clock leaf net with sinks over 62 ps first gets a faster flavour of
  its driver;
* the axi_clk delay chain's buffers are swapped one at a time to a slower
  (or faster) flavour while the gap to core_clk at the crossing registers
  shrinks (``flow/axi_balance.tcl``), and buffers are added only beyond
  25 ps after that;
* the drivers of pins over their slew limit get a faster flavour in two
  rounds, and repair_design buffers what is left;
* only register hold endpoints below -5 ps get a buffer; the
  threshold-voltage repair (``flow/eco_vt.tcl``) now also slows the
  launching register of an endpoint still below 0 ps.

The first start stopped with EST-0104 at the first buffer after a swap:
replace_cell leaves the estimator behind the netlist. The estimate is now
refreshed after each group of swaps. The second start was stopped by hand
when its results folder was removed by mistake. The third start is the one
recorded here. It reports slew violations through
``sta::redirect_string``; the first version read the report with
with_output_to_variable, which reads nothing from the timer, and the
repair then found 0 pins where there were 49. The count is now checked
against the timer's own (FLW-0834).

2. Repair
=========

::

   [INFO FLW-0990] Routed: setup -40.1 ps, hold -0.3 ps, 22 clock pins over 62 ps.
   [INFO FLW-0833] Swapped the leaf driver of 1 clock leaf nets to a faster flavour.
   [INFO FLW-0991] Buffered 2 clock leaf nets.
   [INFO FLW-0830] axi_clk at the crossing registers before the chain's swaps: 23.0 ps slow, 25.1 ps fast below core_clk.
   [INFO FLW-0831] axi_clk_delay_0: BUFx4_ASAP7_75t_L to BUFx4_ASAP7_75t_R, 9.8 ps slow, 21.2 ps fast below core_clk.
   [INFO FLW-0831] axi_clk_delay_1: BUFx4_ASAP7_75t_L to BUFx4_ASAP7_75t_R, 2.4 ps slow, 19.0 ps fast below core_clk.
   [INFO FLW-0835] Slew round 1: 49 pins over their limit.
   [INFO FLW-0835] Slew round 2: 47 pins over their limit.
   [INFO FLW-0836] Swapped 5 slew drivers to a faster flavour; 47 pins over their limit remain.
   [INFO RSZ-0034] Found 3 slew violations.
   [INFO RSZ-0038] Inserted 1 buffers in 3 nets.
   [INFO FLW-0945] Buffered 0 register hold endpoints below -5.0 ps.
   [INFO FLW-0992] Repair added or resized 3 cells and swapped the threshold voltage of 8.

Against run s06's repair of the same database (9 cells added: 3 clock
leaf buffers, 5 slew buffers, 1 hold buffer), the swaps saved one clock
leaf buffer and four slew buffers, and the hold endpoint (-0.3 ps) was
left to the threshold-voltage repair. Swaps do not answer the long nets:
the five nets over the slew limit on sign-off's extraction of s06 are
driven by placement buffers (BUFx2 to BUFx10) over 113 to 151 um, or one
BUFx10 to 108 loads, and read 320.7 to 459.4 ps there against 121.2 to
234.8 ps at a global route of the same database (section 4).

The changed nets (23) were routed in 2 windows (553 s and 213 s), and
the router's check of the merged wires (107 tiles) named 18 corner
spacings at routed nets, on M2 and M3, every one between a routed line
end and a kept one on the next track, 2 to 26 nm apart along it.

3. Line-end patches
===================

A first version of ``flow/eco_route_patch.tcl`` looked for the routed
line end at the marker's corners and found 1 of the 18: the markers'
along-track extent runs from the router's own patch rectangles, which the
wire's path iterator passes over. The module now reads a net's
rectangles with the wire decoder too, takes the routed box and the other
net's box that face each other across the marker, and extends the routed
one's end 5 nm past the other's.

Applied to t08's merged database in a scratch session, all 18 markers
gave a patch on the routed net, and the router's check of the 13 tiles
that hold them, with the patches applied, found 26 violations there and
none at a routed or patched net (``flow/eco_route_check.tcl`` with
ECO_ROUTE_PATCHES; 3 min 57 s for 13 tiles). An earlier form, which
extended the routed end 20 nm past the other's, left one marker: its
patch ended diagonally near a third wire, and a second patch then met a
fourth net on the same track. The flow therefore judges each marker's
patch with the check, and falls back to a patch on the kept net, then to
none (``flow/eco_route.tcl``, up to three rounds).

4. Long nets: estimate and extraction
=====================================

Signal nets with over 60 um of pin spread or over 150 ps of slew were read
on s06's routed database twice: with sign-off's SS extraction, and with a
global route of s06's ``5_1_grt.odb`` and its estimate. Over the 1,401
nets longer than 80 um the extraction's slew was 1.13 times the
estimate's at the median, 1.49 at the 90th percentile and 3.79 at most
(net13751, a BUFx5 to 3 loads over 151 um: 121.2 ps against 459.4 ps).
No threshold on the estimate picks the five nets out: at 160 ps over
90 um of spread it names 324 nets and catches 3 of the 5.

The loop as committed was then run by a driver that sourced
``flow/eco_route.tcl`` on t08's placed repair (its ``eco_placed.odb`` and
``eco.guide``) through ORFS's run target at four threads, beside run
s07's detailed route::

   [INFO FLW-0611] Scratch route 1, window 1: 16 nets took 764 s.
   [INFO FLW-0611] Scratch route 1, window 2: 7 nets took 261 s.
   [INFO FLW-0644] 18 corner spacings at routed nets can be patched, 0 cannot.
   [INFO FLW-0646] Patch round 1: 18 patches, router's check of 19 tiles 52 violations, 0 choices failed (224 s).
   [INFO FLW-0649] Put 18 line-end patches into the database.
   [INFO FLW-0615] Router's check: 199 violations in 107 tiles, 0 of them at routed nets or their cells

The violations that remain are the router check's flags on kept wires
away from the routed nets, which the base route also gives (run er02)
and sign-off does not report.

5. Sign-off's routing and DRC on the patched database (t08b)
===========================================================

The whole repair of commit c23e583 was then run again on the same
database (``ECO_CORES=4 make eco-vt``, with the clone's ``flow/flow.mk``
given ECO_ROUTE_PATCH = 1 by hand, since the newer one names inputs of
earlier stages that s06's clone lacks), and sign-off's routing and DRC
checks were run on its threshold-voltage repair::

   signoff run signoff/oeiras_iommu.toml --only routing,drc -j 3 --out build/signoff-t08b

The repair again patched 18 corner spacings, all on the routed nets, and
the router's check of the merged wires named none at routed nets (199
violations in 107 tiles, 1,604 s). The threshold-voltage repair ended at
setup +3.2 ps and hold +2.1 ps over the three corners on sign-off's
extraction, with 43 swaps for setup.

Sign-off's routing check found no corner spacing: its only failures were
the pending rows of run s06 for Corner_Spacing on M2 and M3, under which
nothing failed. Its DRC deck ran on 113 of the die's 561 windows and
found no M2.S.6 or M3.S.6 marker; its only failure was the pending row
for M3.S.6, under which nothing failed (2,156 s). Whether those windows
held the 18 patches was not read.

6. Not run
==========

The trial's first repair ran the first version of the patch module (1 of
18 patched); its threshold-voltage repair and sign-off were not read for
this record. Sign-off's other checks were not run on t08b.
