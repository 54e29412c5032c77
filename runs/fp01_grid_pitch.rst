=====================================
fp01: power-grid pitches from IR drop
=====================================

1. Estimate
===========

The grid's pitches were set from a static IR estimate on the floorplan of
the full design (run p01's netlist, core 505.60 x 100.98 um), before any cell
was placed. ``flow/ir_estimate.tcl`` gives every SRAM its assumed power
(4 mW per fakeram_256x64, 5 mW per fakeram7_64x256, 79 mW in all) and spreads
the logic's 60 mW evenly over the 3,392 tap and endcap cells, which stand at a
regular pitch in every row. The supply is 0.70 V, so the block draws about
200 mA. OpenROAD's solver feeds each net over the whole of its M9 straps,
which are the block's supply pins, with the platform's layer resistances and
the M8 and M9 values of ``flow/final_pre.tcl``. The limit is 3% of the supply
(21 mV) on each rail.

Lumping 25 um of row current into one tap overstates the drop along the M1
and M2 rails, so the figures below are estimates that lean high. Sign-off's
ir check, with its own resistances and the workload's power, remains the
judge.

2. Pitches
==========

M5 to M7 also carry signals, so their straps were kept as sparse as the
platform's own grid: M5 at 5.4 um (two 0.12 um straps, about 7% of the M5
tracks), M6 at 5.4 um (0.288 um, about 14%) and M7 at 10.8 um (0.544 um,
about 12%). M8 and M9 carry power only and cost no routing, so only their
pitch was traded against drop. The two trials are compared in the following
table (solver lines ``Worstcase IR drop`` and ``Percentage drop``).

===================  ===================  ===================
M8 and M9 pitch      VDD worst drop       VSS worst drop
===================  ===================  ===================
21.6 um              12.9 mV (1.84%)      13.7 mV (1.96%)
10.8 um              11.3 mV (1.61%)      10.4 mV (1.49%)
===================  ===================  ===================

The average drop at 10.8 um was 1.2 mV on VDD and 1.1 mV on VSS. The worst
nodes lie at row ends: the east core edge, where the rows run past the last
SRAM, and the corner west of the macro row. The 10.8 um pitch was chosen,
which leaves 1.4 points of the 3% for the local rail drop that the tap
model cannot show.

The 10.8 um figures come from ``make flow-ir FLOW_STAGE=2_floorplan``. The
21.6 um figures come from the same script on a floorplan of the same netlist
that was rebuilt with a copy of ``flow/pdn.tcl`` whose M8 and M9 rows read
21.6 um (ORFS ``do-floorplan`` with that copy as PDN_TCL).

3. Not checked
==============

The estimate was not repeated with the placed cells' areas, and the current
density of straps and vias was not judged.
