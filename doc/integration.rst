.. ============================================================================
.. integration.rst : integration notes for oeiras_iommu
.. ============================================================================

================================
oeiras_iommu integration notes
================================

1. Design
=========

oeiras_iommu is one flat hard block of the server I/O die, with one instance.
It sits between the four root-port controllers to its south and the fabric
mesh stop to its north, and serves translation requests of the four x16
root ports. Its ports and registers are given in the oeiras_iommu interface
document, and its design in the oeiras_iommu specification. These notes
give what the die must provide and what it receives.

2. Clocks
=========

The block needs the clocks in the following table.

=========== ======== =====================================================
Clock       Period   Source and alignment
=========== ======== =====================================================
core_clk    1.0 ns   from the Gen5 PIPE rate (32 GT/s over 32-bit lanes)
axi_clk     2.0 ns   core_clk divided by two outside the block, rising
                     edges aligned with core_clk at the block's pins
=========== ======== =====================================================

The two clocks are timed as one synchronous pair, and the register crossing
has no synchronizer. axi_clk must therefore reach the block's pin with its
rising edges aligned with those of core_clk at core_clk's pin. Inside the
block, axi_clk's tree is balanced to core_clk's mean insertion within 30 ps
at the registers that cross between them. The AXI4-Lite ports and
``err_irq`` are timed against axi_clk at the boundary, so the AXI master must
be clocked by axi_clk or a clock of the same phase.

The block is signed off with the two clock pins aligned, and with no
allowance for skew between them beyond the 30 ps setup and 8 ps hold
uncertainty of every path. The Liberty views have no arc for the register
crossing, because it runs between two internal registers. Die timing must
therefore check the crossing with the block flat (netlist and SPEF) and the
die's own arrival at each clock pin.

Both clocks must run while their resets are low, because the reset
synchronizers have no asynchronous path. In scan shift both clocks run at
10 ns, driven by the die's test clock.

3. Resets
=========

3.1 Pins and lengths
--------------------

``core_rst_n`` and ``axi_rst_n`` are asynchronous and active low, with the
minimum lengths in the following table. The derivation is in the
specification, section 8.

============== =========================== ==================================
Pin            Minimum low time            Clears
============== =========================== ==================================
``core_rst_n`` 16 core_clk cycles          every translation state, register,
                                           error log and counter
``axi_rst_n``  8 axi_clk cycles            the AXI4-Lite handshake and
                                           ``err_irq`` only
============== =========================== ==================================

Either reset may be applied alone, and the two may overlap in any way.
An AXI reset alone leaves translation running. A core reset alone lowers the
AXI readies within two core_clk cycles of the core entering reset and holds
them low until the core is out of reset. It completes with SLVERR every AXI
transfer in progress at its start or accepted before the readies fall.

3.2 Core reset against the fabric
---------------------------------

The mesh stop must meet the conditions below around a core reset.

* ``fab_req_valid`` falls at the start of a core reset, also while a read is
  offered and not yet accepted. The mesh stop must not treat that as a
  protocol error.
* ``fab_rsp_ready`` is low during the reset. The mesh stop keeps the
  responses to reads accepted before the reset and offers them afterwards.
* For ``FAB_DRAIN`` = 256 core_clk cycles after the reset the block issues no
  read and accepts and drops every response. ``FAB_DRAIN`` must be at least
  the mesh stop's longest read latency, which is an integration limit of the
  block. A mesh stop whose latency can exceed 256 cycles needs the block
  rebuilt with a larger ``FAB_DRAIN``.

The mesh stop itself may be reset with the block or not. If it is reset, it
must discard the responses of reads that the block issued before the reset.

3.3 Software bring-up
---------------------

After a core reset every root-port ready stays low until software selects a
mode. The bring-up order is listed below.

1. Write CTX_BASE_LO and CTX_BASE_HI with the context table base.
2. Write CTRL.MODE to 1 (TRANSLATE), or 2 (BYPASS).
3. After any later change of CTX_BASE or of a page table, issue the matching
   invalidation command and wait until STATUS.CMD_BUSY reads 0.

4. Port timing budgets
======================

Every port is registered at the block edge. The budgets in the following
table are the specification's limits, counted from the mean clock arrival at
the port registers. The column "inside" is what remains in the block for the
path between pin and register after the external delay and the 30 ps setup
uncertainty.

============================================== ======== ======== ======= ====== =====
Interface                                      Clock    External Inside  Driver Load
============================================== ======== ======== ======= ====== =====
root ports                                     core_clk 400 ps   570 ps  BUFx4  10 fF
fabric                                         core_clk 500 ps   470 ps  BUFx4  15 fF
AXI4-Lite, ``err_irq``                         axi_clk  900 ps   1070 ps BUFx4  10 fF
scan chains 0 to 6, ``scan_en``, ``test_mode`` core_clk 500 ps   470 ps  BUFx4  10 fF
scan chain 7                                   axi_clk  500 ps   1470 ps BUFx4  10 fF
``core_rst_n``                                 none     none     1000 ps BUFx4  none
``axi_rst_n``                                  none     none     2000 ps BUFx4  none
============================================== ======== ======== ======= ====== =====

In the functional mode the reset pins are asynchronous and timed against no
clock. Their figure in the table is a bound on the delay from the pin, and
their hold is not checked. In scan shift every port, the reset pins
included, has 30% of the 10 ns period outside the block. The root-port
budgets assume the controllers stand next to the block's south edge, and the
fabric budget assumes the mesh stop across one channel to the north.

5. Pins
=======

5.1 Order by edge
-----------------

The outline is 5:1, long from east to west. Pins stand on three edges, as in
the following table, and the east edge has none. Signal pins are on M5 (south
and north) and M4 (west).

======== ======================================================================
Edge     Pins, in order
======== ======================================================================
south    root ports 0 to 3 from west to east, each group centred at 1/8, 3/8,
         5/8 and 7/8 of the width, with ``core_clk`` and ``core_rst_n`` at
         the centre
north    the fabric walk port, centred over the walker
west     scan pins at the south end, then ``axi_clk``, ``axi_rst_n``, the
         AXI4-Lite channels and ``err_irq`` northwards
======== ======================================================================

Within a root-port group the pins run from west to east in the order of the
port list: request valid, ready, IOVA, requester ID, tag, write, then
response valid, PPN, tag and status, each bus from bit 0 upwards. Root port 0
must face the westmost controller. If the fallback floorplan applies (a core
narrower than 450 um), port groups 1 and 2 stand at 1/4 and 3/4 of the
width. The hand-off LEF carries the exact coordinates.

5.2 Power pins
--------------

The block's supply pins are its M9 straps, where the die's grid lands. Inside
the block M8 and M9 carry power only, and signals use M1 to M7.

6. Power
========

Static IR drop inside the block is held to 3% of the supply on each rail,
measured from the block's M9 pins. That 3% is the block's own share. The
die's grid drop from its bumps down to those pins adds to it and must fit the
die's remaining budget. The power behind the block's grid is given in the
specification, section 12 (139 mW, of which 79 mW is the SRAMs' assumed
full-activity power and 60 mW an estimate of the logic).

7. Hand-off views
=================

7.1 Views
---------

The block is handed over twice, as the frozen database and as the database
after the requester-blocking ECO, with the same outline, pins and limits.
Each hand-off holds the views in the following table. ``make handoff``
builds them into ``build/handoff`` from the routed database and GDS of one
flow variant.

================================ =============================== ==================================================
View                             File                            Source and use
================================ =============================== ==================================================
GDS                              ``oeiras_iommu.gds``            the flow's final GDS, for die assembly and
                                                                 physical verification
DEF                              ``oeiras_iommu.def``            the routed database, for die routing checks
netlist (Verilog)                ``oeiras_iommu.v``              the routed netlist without taps, fill and decap,
                                                                 for die timing and gate-level simulation
netlist with supplies            ``oeiras_iommu.pg.v``           every cell with its VDD and VSS pins, for LVS
parasitics (SPEF)                ``oeiras_iommu_SS.spef``,       sign-off's own extraction at each corner, for
                                 ``_TT``, ``_FF``                die timing with the block flat
constraints (SDC)                ``oeiras_iommu_func.sdc``,      each mode's constraints written out on the
                                 ``oeiras_iommu_shift.sdc``      routed block, for die timing in that mode
LEF abstract                     ``oeiras_iommu.lef``            pins, supply straps and obstructions, for the
                                                                 die floorplan and routing
Liberty                          ``oeiras_iommu_SS.lib``,        the block as a cell at each corner in the func
                                 ``_TT``, ``_FF``                mode, for die timing
pin list                         ``oeiras_iommu_pins.csv``       name, edge, layer and centre of every signal pin,
                                                                 for the controllers and the mesh stop
scan description                 ``oeiras_iommu_scan.txt``       chains and test pin settings, for test
================================ =============================== ==================================================

Coordinates in the pin list and the LEF are in um from the block's lower
left corner. The pin list runs along each edge, south and north from west
to east and west from south to north.

7.2 Abstract
------------

Signal pins lie on M4 (west edge) and M5 (south and north edges). VDD and
VSS are the block's M9 straps, where the die's grid lands. Every routing
layer from M1 to M9 is obstructed over the whole outline, including the
die margin east of the core, so no die wire crosses the block and the die
reaches it only at its pins.

7.3 Constraints and timing models
---------------------------------

The mode SDCs stand alone. They source no file and hold no variable. The
port budgets count from the mean clock arrival at the port registers, so
each budget names the register whose clock pin is nearest that mean
(``-reference_pin``), as picked on the routed block at the SS corner. Die
timing of the flat block therefore needs the netlist's instance names.

Each Liberty view is written in an OpenROAD session of its own, with only
that corner's libraries and sign-off's extraction at that corner loaded.
With several corners loaded, the fast view would carry the slow corner's
clock-to-output and hide hold misses at the die. The views are written
from the stand-alone func SDC without the driving cells of ``core_clk`` and
``axi_clk``, because the timing model counts a clock port's driving cell
into every arc and the die adds its own clock driver. Each view carries
the block's clock insertion at its corner (``min_clock_tree_path`` and
``max_clock_tree_path`` of ``core_clk`` and ``axi_clk``), which the die's
clock tree must allow for.

The Liberty views carry no OCV derate, because ``write_timing_model``
leaves the SDC's ``set_timing_derate`` out (run v01). The die's own cell
derate then reaches the clock-to-output arcs but not the setup and hold
constraints at the block's inputs, which hold the block's internal paths
at nominal delay. Die timing that must agree with the block's sign-off
therefore uses the netlist and SPEF with the block flat.

7.4 Scan
--------

The scan description gives each chain's input and output port, clock,
length and flop order, traced on the routed database from the scan output
back through buffers, inverters and the scan input of each flop. Every
ASAP7 scan flop drives its chain from QN, so each flop inverts the shifted
data, and the description marks for each flop whether the data at its scan
input is inverted against the chain's input. It also gives the settings of
the test pins in each mode, listed in the following table, and confirms
that ``scan_en`` reaches the SE pin of every chained flop without
inversion.

====== ============ ============== ==============================================
Mode   ``scan_en``  ``test_mode``  Effect
====== ============ ============== ==============================================
func   0            0              scan flops take their data inputs, reset
                                   synchronizers in the reset paths
shift  1            1              chains shift, reset pins bypass the
                                   synchronizers
====== ============ ============== ==============================================

7.5 Building and checks
-----------------------

``make handoff`` describes the variant that sign-off judges (``[vars]`` of
the sign-off configuration). The variant and the folders are taken from
the environment, as listed in the following table, and never from make's
command line, because values given there reach every sub-make of the flow.

======================= =========================================================
Variable                Meaning
======================= =========================================================
``HANDOFF_CONFIG``      sign-off configuration that extracts the layout and
                        names the default variant, by default the frozen
                        block's, and the ECO's own for the ECO database
``HANDOFF_VARIANT``     flow variant to describe, such as ``base`` or ``eco_vt``
``HANDOFF_RESULTS``     folder of its ``6_final.odb`` and ``6_final.gds``, by
                        default the flow's results folder of that variant
``HANDOFF_PARASITICS``  folder of sign-off's ``SS.spef``, ``TT.spef`` and
                        ``FF.spef``, by default a fresh ``signoff run --only
                        parasitics`` into ``build/handoff_extraction``
``HANDOFF_OUT``         output folder, by default ``build/handoff``
======================= =========================================================

Sign-off extracts the layout that its configuration names for the variant,
so a layout outside the flow's results folder needs its extraction given
in ``HANDOFF_PARASITICS`` as well.

The target fails unless the checks in the following table pass on the
views just built. ``tests/cases/handoff/run.sh`` plants a bad input for
each of them.

=================================== ====================================================
Check                               Items
=================================== ====================================================
``scripts/check_pins.tcl``          every signal pin on its interface's edge and on M1
                                    to M7, the four root-port groups in order from
                                    port 0 in the west to port 3 in the east, the
                                    LEF's pins against the pin list, VDD and VSS on
                                    M9, obstructions over the whole outline on M1 to M9
``scripts/check_sdc.tcl``           no source, variable or script in either SDC
``scripts/check_liberty.tcl``       each view at its corner's voltage and temperature,
                                    the same pins in every view, and every
                                    clock-to-output arc slower at SS than at TT and at
                                    TT than at FF
``scripts/check_scan_netlist.tcl``  each chain traced again through the routed netlist
                                    and compared flop by flop with the description
=================================== ====================================================

The LEF, the Liberty views, the SDCs, the pin list and the scan
description are kept in ``views/`` (``make handoff-views``), and sign-off's
rebuilt check compares them with a fresh build. GDS, DEF, netlists and
SPEF are not committed. Views are committed only from a layout that has
signed off.

8. Spare cells and free rows
============================

The late change of the specification (section 13) adds a table of blocked
requesters to the register block and a copy with its compare to each port
intake. A trial synthesis of that change added about 190 um2 of cells to
each intake and 325 um2 to the register block (1,343 and 2,479 cells,
Yosys at the slow corner, before buffering and scan). The frozen layout
therefore keeps, beside each of those units, free rows under a placement
blockage and a cluster of spare cells with tied inputs in the row above
them. An intake's rows are centred on its port's pins, four rows above the
core's south edge, and are blocked before global placement, so the placer
spreads the intake's logic around them. The register block's rows follow
its cells after global placement. The table gives them as the placement
trial fr01 placed them (run s02 had the intakes' rows after global
placement, at (64.7, 4.6), (146.1, 4.9), (291.3, 3.2) and (393.8, 5.4)).

============  ======================  ==================  ===========
Unit          Free rows, um           Lower left, um      Spare cells
============  ======================  ==================  ===========
intake 0      80.0 x 3.24 (12 rows)   (23.7, 3.2)         48
intake 1      80.0 x 3.24 (12 rows)   (151.1, 3.2)        48
intake 2      80.0 x 3.24 (12 rows)   (278.4, 3.2)        48
intake 3      80.0 x 3.24 (12 rows)   (405.8, 3.2)        48
registers     120.0 x 3.78 (14 rows)  (87.1, 30.8)        48
============  ======================  ==================  ===========

Each cluster holds the kinds that the trial synthesis added most, all RVT:
6 AO21x1, 4 AND3x1, 4 AND2x2, 4 XNOR2x2, 4 NAND2x1, 4 NOR2x1, 4 OAI22x1,
2 OR4x1, 6 INVx1, 4 BUFx2 and 6 DFFHQNx1, with one TIELOx1 for every three
spares (240 spares and 80 tie cells in all). The gates and the tie cells
are marked dont-touch. The flops are not, because the tree builder stops on
a dont-touch register, and their clock pins are tied low, so no clock
reaches them. The free rows stay blocked to the end of the flow and are
not filled. The block property ``free_rows`` of the routed database lists
them, so the ECO finds them without a fixed coordinate.
