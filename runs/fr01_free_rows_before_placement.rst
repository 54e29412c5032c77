==================================================================
fr01: the intakes' free rows blocked before global placement
==================================================================

1. Why
======

The detailed routes of runs s01 and s02 spent their tails on a few
violations in one place: 5 to 15 um above intake 2's free rows, around the
clock nets of the walker's miss-queue rows (runs/s02_one_command_signoff.rst,
section 3). s02 kept one M3 spacing miss there from its twelfth iteration
on.

The free rows were blocked after global placement (``flow/spares.tcl`` in
the global-placement hook), where the intakes' cells already stood, and
detailed placement then pushed those cells out into the nearest rows. On
s02's global placement, read with a scratch script (cell area over window
area, all cells), the band 300 to 370 um by 7 to 20 um went from 59.4% to
69.9% in detailed placement, while the free rows of intake 2 went from
56.8% to 0.2%. A second global placement in incremental mode, with the
rows' 4,982 cells unplaced, relieved that band (44.5%) but re-spread the
whole block: wirelength rose from 6.11e5 to 8.38e5 um (GPL's HPWL), so it
was dropped.

2. Change
=========

``flow/free_rows.tcl`` blocks each intake's rows before global placement
(ORFS's ``PRE_GLOBAL_PLACE_TCL``), centred on its port's pins and four rows
above the core's south edge, where the port buffers stay. The register
block's rows still follow its cells after global placement, since its
cells have no place before it, and its rows left no route violation in
either run. ``flow/spares.tcl`` places the spare clusters above the rows
that the block property ``free_rows`` lists.

3. Run
======

A placement of s02's floorplan (commit 78e672e's synthesis and floorplan,
copied) with the change, five threads, ORFS's ``do-place`` in a scratch
work folder, beside s02's detailed route::

   [INFO FLW-0805] Free rows intake_0: 80.0 x 3.24 um at (23.7, 3.2).
   [INFO FLW-0805] Free rows intake_1: 80.0 x 3.24 um at (151.1, 3.2).
   [INFO FLW-0805] Free rows intake_2: 80.0 x 3.24 um at (278.4, 3.2).
   [INFO FLW-0805] Free rows intake_3: 80.0 x 3.24 um at (405.8, 3.2).
   [INFO FLW-0805] Free rows registers: 120.0 x 3.78 um at (87.1, 30.8).
   [INFO FLW-0804] Placed 240 spare cells and 80 tie cells.

4. Result
=========

Cell area over window area in the 13 um above each set of rows, after
detailed placement (``3_place.odb``):

============  ===============  ===============
Rows          s02              fr01
============  ===============  ===============
intake 0      44.8%            27.2%
intake 1      63.9%            52.2%
intake 2      71.1%            58.4%
intake 3      53.2%            46.6%
registers     55.7%            56.5%
============  ===============  ===============

Global placement took 2,701 iterations against 1,983 (9 min 15 s at five
threads against 9 min 36 s at fourteen) and ended at 6.28e5 um of
wirelength against 6.11e5 (+2.8%), with 13.1% of routability inflation
against 11.1%.

5. Not checked
==============

The placement was not taken through the tree, global or detailed route,
so its timing and its route time are not known. The rows now lie at the
south edge under the intakes rather than beside their cells' centre; the
late change's placement (run l01) has not been tried on them.
