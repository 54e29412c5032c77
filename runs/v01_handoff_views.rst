==================================================================
v01: hand-off views of run s01's routed database
==================================================================

1. Why
======

``make handoff`` is new, and no signed-off layout exists to build it from.
It was therefore tried on run s01's routed database (variant ``base`` of
commit 3dc7160, routed but not signed off), which has the structure of the
released block: the same outline, pins, grid and chains. The views of that
trial are not committed.

2. Run
======

A copy of s01's ``6_final.odb`` and ``6_final.gds`` was given to the target
in the environment, and the flow's results folder of ``base`` pointed at the
same copy, so that sign-off's extraction read the same layout::

   HANDOFF_VARIANT=base HANDOFF_RESULTS=<copy of s01 base> make handoff

Every OpenROAD session ran at one thread and sign-off at ``-j 1``. The
whole target took 1,265 s and no process exceeded 2.6 GB. The time of each
step is given in the following table.

=====================================  ===========  =================================
Step                                   Time         Views
=====================================  ===========  =================================
GDS copy                               1 s          GDS
layout session                         19 s         DEF, netlists, LEF, pin list, scan
sign-off's extraction                  15 min 31 s  SPEF at SS, TT and FF
SDC session, func (SS)                 69 s         func SDC
SDC session, shift (SS)                75 s         shift SDC
model session, SS                      61 s         Liberty SS
model session, TT                      52 s         Liberty TT
model session, FF                      50 s         Liberty FF
checks                                 8 s          none
=====================================  ===========  =================================

Sign-off's ``--only parasitics`` spends most of its 930 s in timing runs of
both modes at the three corners after the extraction itself, which took
about 3 minutes. Two later builds of the final scripts, each with a fresh
extraction, took 1,138 s and 1,154 s (825 s and 852 s of them sign-off's
extraction) and gave the same views, the scan description apart from its
new column header.

3. Views
========

The views written are listed in the following table with their sizes.
Those marked are the ones that ``make handoff-views`` copies into
``views/`` once a layout signs off.

==================================  ==============  ===========
View                                Size            In views/
==================================  ==============  ===========
``oeiras_iommu.gds``                160.5 MB        no
``oeiras_iommu.def``                145.8 MB        no
``oeiras_iommu.v``                  13.6 MB         no
``oeiras_iommu.pg.v``               24.6 MB         no
``oeiras_iommu_{SS,TT,FF}.spef``    202.2 MB each   no
``oeiras_iommu.lef``                124 kB          yes
``oeiras_iommu_{SS,TT,FF}.lib``     575 kB each     yes
``oeiras_iommu_func.sdc``           357 kB          yes
``oeiras_iommu_shift.sdc``          359 kB          yes
``oeiras_iommu_pins.csv``           29 kB           yes
``oeiras_iommu_scan.txt``           1.5 MB          yes
==================================  ==============  ===========

4. Findings
===========

The stock abstract (``write_abstract_lef -bloat_occupied_layers``) bounded
each layer's obstruction by the shapes on it, so every layer ended at the
core's east edge and left the 2.2 um die margin open::

   SIZE 509.495 BY 105.355 ;
   ...
    LAYER M1 ;
     RECT  0 0 507.33 105.355 ;

The layout session now writes the obstruction of every routing layer that
the stock abstract lists (M1 to M9) over the whole outline, and the pin
check fails the stock file (``lef_obstructions``, not covered on M1 to M9).

The first scan description listed database names with their escapes
(``g_port\[0\].u_intake.tail\[36\]$_DFF_P_``), and the scan check failed
every chain against the netlist's names. Names are now written as in the
netlist, and the check passes on all eight chains.

``write_sdc`` writes each port budget against the register that the
project's SDC picked at the mean clock arrival, not as a latency in
picoseconds::

   set_input_delay 900.0000 -clock [get_clocks {axi_clk}] -max -add_delay -reference_pin [get_pins {u_regs.u_axi_front.axi_rdata[26]$_SDFF_PP0_/CLK}] [get_ports {axi_araddr[0]}]

That form was kept. The clock arrival at the register differs from corner
to corner, so a latency written as a number would hold at one corner only,
while the register gives the project's own budgets at every corner (section
5). In both modes every core_clk budget names
``u_walker.g_slot[4].u_slot.address[15]`` and every axi_clk budget
``u_regs.u_axi_front.axi_rdata[26]``.

The plain netlist equals the one that sign-off's export writes, byte for
byte. The SPEF equals s01's extraction of the same layout in every line
after its date. The netlist with supply pins keeps the taps, fill and decap
(24.6 MB against sign-off's 16.5 MB), since LVS of the die needs them.

5. Checks
=========

The four checks passed on the views::

   PASS  root_port_order  rp0 45.7 to 81.7 um, rp1 173.1 to 209.1 um, rp2 300.4 to 336.4 um, rp3 427.8 to 463.8 um
   PASS  lef_supplies  VDD, VSS on M9
   PASS  lef_obstructions  outline 509.495 x 105.355 um, covered on M1 M2 M3 M4 M5 M6 M7 M8 M9
   PASS  oeiras_iommu_func.sdc  2311 lines, no source, variable or script
   PASS  oeiras_iommu_shift.sdc  2313 lines, no source, variable or script
   PASS  conditions  SS 0.63 V 100.0 C, TT 0.70 V 25.0 C, FF 0.77 V 0.0 C
   PASS  corner_order  626 of 626 clock-to-output arcs slower at SS than TT and at TT than FF
   PASS  chain_0  2496 flops from scan_in[0] to scan_out[0], 2496 inversions
   PASS  chain_7  104 flops from scan_in[7] to scan_out[7], 104 inversions

Chains 0 to 6 hold 2,496 or 2,497 flops on core_clk and chain 7 holds 104
on axi_clk, with no inverter between flops, so each chain inverts once per
flop. ``scan_en`` reaches the SE pin of all 17,578 chained flops and
of 212 clock gates without inversion. ``tests/cases/handoff/run.sh`` makes
each check fail on its planted bad input.

Each stand-alone SDC was read again at SS in a session without sign-off's
helper and gave the same slacks as the project's SDC, as listed in the
following table.

======  =========================  =========================
Mode    Project SDC (setup, hold,  Stand-alone SDC
        setup TNS) in ps
======  =========================  =========================
func    -29.12, -3.70, -209.10     -29.12, -3.70, -209.10
shift   5404.42, -3.70, 0          5404.42, -3.70, 0
======  =========================  =========================

The driving cell of the clock ports and the SDC's 5% OCV derate were
tried once each in an SS model session of their own, against the view
that ``make handoff`` writes. The change of the first value of each table,
over every arc of its kind, is given in the following table.

====================================  ==========================  ==========================
Arcs                                  Clock ports' driving cells  OCV derate taken out
                                      kept (ps)                   (ps)
====================================  ==========================  ==========================
hold at inputs (371)                  +23.5 to +24.2              0
setup at inputs (373)                 -23.9 to -22.4              0
clock to output (313)                 +23.5 to +24.2              0
clock tree paths, ``core_clk`` and    +20.8 to +24.2              0
``axi_clk``
====================================  ==========================  ==========================

Kept, the clock ports' driving cells add about 24 ps to every arc, which
the die would count again behind its own clock driver, so the model's
constraints leave them out. The derate changed no arc, so
``write_timing_model`` does not apply it. The integration notes (section
7.3) say what that means for die timing.

The three Liberty views differ as their corners do. Clock to output of
``rp0_rsp_valid`` at 1.44 fF is 663.7 ps at SS, 487.1 ps at TT and 386.2 ps
at FF, and the earliest clock tree path of ``core_clk`` is 370.0, 290.4 and
231.5 ps.

A second ``make handoff`` on the same extraction rebuilt the layout, SDC
and model views in 315 s, and every view came out byte for byte as in the
first build. The commented ``[[rebuilt]]`` entries were tried in a
temporary copy of the sign-off configuration, with the views copied into
``views/`` and removed afterwards::

   PASS  rebuilt      8 of 8 items passed, 0 s

The target stops before sign-off's extraction when sign-off would read a
different database from the one that the views come from. Given the clean
clone's s01 database in ``HANDOFF_RESULTS`` while the flow's results folder
pointed at the copy, it stopped with::

   handoff: sign-off would extract .../build/flow/results/asap7/oeiras_iommu/base/6_final.odb, not .../clean/build/flow/results/asap7/oeiras_iommu/base/6_final.odb; give its extraction in HANDOFF_PARASITICS

6. Not checked
==============

The views were built from a layout that is not signed off, so none is
committed and the ``[[rebuilt]]`` entries stay commented out. The
variant that sign-off judges (``eco_vt``) has no database in this trial,
so the default path of the target, which builds its layout first, was not
run. Nor was the ECO database's hand-off (``HANDOFF_CONFIG`` set to the
ECO's configuration), whose configuration names no layout yet and stops
the target at its first step. The Liberty views were not compared with flat timing of the block
inside a die, the LEF was not read by a die router, the GDS and DEF were
not opened, and the netlist with supply pins was not run through LVS.
