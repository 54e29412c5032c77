=====================================
p01: first placement of the full RTL
=====================================

1. Run
======

The RTL of commit 005aa4a, with a first version of the bank's registered B0
selection present uncommitted in the working tree (it differs from the version
committed later in f7eab69), was taken through synthesis, floorplan and
global and detailed placement with the flow of commit f8ab4d8, then reported.
The commands were, from the repository root::

   make place
   make flow-report
   make flow-image FLOW_IMAGE=runs/p01_first_placement.png
   sh scripts/check_targets.tcl
   signoff run signoff/oeiras_iommu.toml --early \
      build/flow/results/asap7/oeiras_iommu/base/3_place.odb -j 8 --out build/flow/signoff_early

Clocks are ideal at this stage, the SRAM views are typical only with the 10%
derate of the constraints, and nothing is routed. Every slack below is
therefore an estimate.

2. Size and floorplan
=====================

Synthesis gave 82,694 cells of 11,363 um2 beside 15,904 um2 of SRAM, against
the plan's estimate of 7,000 um2. At 54% and 5:1 the core came out at
505.60 x 100.98 um, so the full macro row (424.27 um from 20 um) applies and
the narrow fallback does not. The placed figures are listed in the following
table (``make flow-report``).

=========================  ==========================================
Item                       Value
=========================  ==========================================
Cells after placement      80,260 (12,910 um2), 3,392 taps and endcaps
Utilization                56.4% (cells and SRAMs over the core)
Flops                      17,609, of which 17,605 scan
Clock gates                212
Vt mix                     LVT 24,834, RVT 44,507, SLVT 10,919 (13.6%)
Scan chains                7 x 2,500 on core_clk, 104 on axi_clk
=========================  ==========================================

``scripts/check_targets.tcl`` passed all 17 targets, and the early sign-off
run passed lock, placement, exceptions, constrained and sdc
(``SIGNOFF PARTIAL``).

3. Timing
=========

The slack at both corners after placement is given in the following table.

=========  ============  ============  =========
Corner     Setup WNS     Setup TNS     Hold WNS
=========  ============  ============  =========
slow       -47.5 ps      -309.9 ps     13.4 ps
fast       252.4 ps      0.0 ps        0.8 ps
=========  ============  ============  =========

All 9 failing endpoints are in bank 0, from the registered address select to
the address pins of ways 2 and 3::

   g_bank[0] -> g_bank[0]      9 endpoints, worst -47.5 ps
   -47.5 ps  22 points  g_bank[0].u_bank.address_select[0]$_SDFF_PN0_/QN
                        -> g_bank[0].u_bank.way3.u_data.u_macro/addr_in[5]

The path spends 110 ps in the SDFHx1 that holds the select, 40 ps in the
four-way address mux and then 490 ps in six buffers that carry the mux output
along the bank to the eight macros of its ways::

   109.6  109.6 ^ g_bank[0].u_bank.address_select[0]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
    40.8  389.0 v _092227_/Y (OR4x1_ASAP7_75t_SL)
   146.5  703.6 v place13356/Y (BUFx5_ASAP7_75t_L)
   216.8  920.4 v place13354/Y (BUFx3_ASAP7_75t_L)
    47.1  967.5 v g_bank[0].u_bank.way3.u_data.u_macro/addr_in[5] (fakeram_256x64)

The select flop cannot be sized up, because the platform bars every SDF cell
from use. The layout picture shows bank 0's address logic at the west end of
its row, about 130 um from ways 2 and 3.

4. Runtime
==========

The run took 18 min 50 s on 8 threads. Global placement, resizing and
detailed placement take two thirds of it, as the following table shows.

=================  ==========
Step               Time
=================  ==========
Synthesis          3 min 19 s
Floorplan (all)    2 min 32 s
Global placement   6 min 24 s
Resizing           3 min 02 s
Detailed place     2 min 58 s
=================  ==========

5. Not checked
==============

No clock tree, hold repair, routing or DRC was run, so overflow and DRC have
no figure. The unit picture colours only cells that keep their instance path
(flops and clock gates). Cells that synthesis named afresh are drawn grey.
