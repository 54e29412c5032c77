=====================================================================
l01: netlist patch of the late change into a global-routed database
=====================================================================

1. Run
======

The late change (specification, section 13) is brought into the frozen
layout as a netlist patch: the late RTL is synthesized with the flow's own
settings, its cones are compared with the frozen synthesis, and the
changed and new cones are copied into the start database, whose start
cells keep their places. This run is the first, placed prototype of that
patch. It stops before routing and repairs nothing.

It was run with the scripts and make targets of the commit that adds
this record, two threads (``LATE_CORES = 2``), beside run s01's detailed
route and later a CI run::

   make late-change-faults ECO_START=<b01>/5_1_grt.odb ECO_START_SDC=<b01>/5_1_grt.sdc \
     LATE_FROZEN=<frozen>/1_2_yosys.v

The start is run b01's global-routed database, not a signed-off one. It
has the first, smaller free rows (50 um by 4 rows beside each intake, 80
um by 6 rows beside the register block) and no ``free_rows`` property, so
the patch finds the free rows from the one-row blockages. The frozen
netlist is a synthesis of the frozen RTL with the flow's settings. A
scratch comparison found its 56,340 logic cells that b01 still holds of
the same kind and with the same drivers there, and the cells that b01
lacks are 8,200 buffers and 16 inverters that the flow removed.

The make run took 17 min 15 s from the late synthesis to the planted
faults, and its largest process (OpenROAD on the patch) peaked at 2.7 GB.
The placement step alone took 2 min 29 s.

2. What the change touches
==========================

Flat synthesis names a register after a wire that it drives. The late
intake queue entry gains a blocked bit, which shifts the bit index of
every field after it, and the intake's local answer no longer drives the
entry's PPN bits straight, so those registers take other names. Of the
17,435 registers paired by name, 248 belong to another register in the
late netlist (for example, the frozen ``tail[26]`` is the late
``tail[27]``). Registers are therefore paired by name first and checked by
their next state under simulation, and registers left over are paired by
their next state, until nothing changes (7 rounds). The pairs are given in
the following table.

================================  ========  ========
Registers                         Frozen    Late
================================  ========  ========
flops                             17,582    19,108
clock gates                       212       292
macros                            19        19
flops paired (all frozen flops)   17,582    17,582
of which renamed                  395       395
flops added                                 1,526
flops removed                     0
clock gates added                           80
================================  ========  ========

The added flops are 275 in intake 0 and 274 in each other intake, 395 in
the register block and 17 in each bank. Flat synthesis keeps one
``block_all`` register, the overflow bit's copy, for the four intakes (as
it keeps one ``accept_bypass``), so intakes 1 to 3 add one flop fewer
than specification 13.7 counts, and one flop at intake 0 drives the
overflow bit to all four.

Every cone end (flop input, clock-gate enable, macro input and output
port) of a kept register was compared in three steps: structure, then
simulation of 1,536 patterns, then an ABC proof of those that simulation
does not separate. The proof sweeps a miter of each unit with FRAIG and
takes what is left one output at a time with XOR balancing (``&cec``),
because the SEC-DED syndrome trees are not decided by the sweep. Every
cone end was decided, as the following table shows.

====================  =========  ==========  =========  =======
Unit                  Kept ends  Same        Changed    New
                                 structure   function   ends
====================  =========  ==========  =========  =======
each IOTLB bank       4,778 to   1,490 to    38         17
                      4,840      1,528
each port intake      137 to 138 61 to 71    11         290 to 291
each port response    484        0           431        0
register block core   605        198         24         411
AXI4-Lite front       105        27          0          0
flush controller      64         0           0          0
walker                6,889      1,453       0          0
rest of the top       312        309         0          0
whole block           20,078     5,264       1,868      1,606
====================  =========  ==========  =========  =======

ABC's flat mapping restructures 74% of the kept cone ends (14,814), and
none of those in the walker, the flush controller or the AXI4-Lite front
changes function. The 1,868 changed ends all lie where the RTL change
reaches. The intake's own queue control and credits change with the
blocked bit. The response units' 431 ends a port change because the
intake's local answer, which they load, now carries a PPN of zero and a
POISONED status for a blocked request. The banks' arrival queues and
their select registers (38 each) change because the intake's dispatch
now leaves out blocked requests, and the register block's read-out and
acknowledge (24) change with the new registers and the held BLOCK_CLEAR
response.

The patch is therefore limited by function, not by module. A limit to
the changed modules would miss the response units and the arrival queues,
whose RTL is unchanged and whose cones pass through the intake's
combinational outputs, and a limit by structure would copy 14,814 cone
ends.

3. Patch
========

Each changed or new cone end is copied from the late netlist back to
nets that the start database already has. Those are the register, macro
and port boundaries, nets whose cone is structurally the same in the
frozen netlist, and nets whose value under simulation equals a frozen
net's, each such pair taken only after ABC proves it. Nine rounds were
needed, because simulation cannot tell a net from one that differs in
rare cases (the core reset against a net that also needs all 48 walker
error bits clear), and each refused pair brings its inputs in::

   attempt 1: 8376 new cells, 1132 pairs reused by value, 1132 of them new, 230 not proven
   attempt 4: 9814 new cells, 1104 pairs reused by value, 37 of them new, 37 not proven
   attempt 9: 10998 new cells, 1068 pairs reused by value, 0 of them new, 0 not proven

The patch's counts are given in the following table, from
``eco/late_patch.py`` and the placement step's own lines.

===================================================  ==========
Patch                                                Count
===================================================  ==========
logic cells added                                    10,998
flops added (SDFHx1 and larger scan flops)           1,526
clock gates added                                    80
scan-enable buffers added                            68
cells added in all                                   12,672
cells removed (dead gates, 284 of them buffers)      5,443
cells resized                                        0
start cells moved (of 92,214 kept)                   0
start pins moved (changed flops and clock gates)     1,868
nets changed or new                                  15,914
nets removed                                         5,443
start nets reused, by structure / by proven value    208 / 5,742
new registers renamed (name held by a start flop)    8
===================================================  ==========

The new logic cells are counted by the unit whose cone end needed them
first in the following table. Logic that synthesis shares among the four
intake copies is counted, and placed, with intake 0.

============  ==========  ============  =================
Unit          For its     For its       Width placed
              intake      response      (um, with flops)
============  ==========  ============  =================
port 0        1,157       1,549         1,459.6
port 1        419         1,261         1,122.9
port 2        419         1,327         1,136.5
port 3        414         1,262         1,117.0
registers     2,854                     1,661.2
bank 0        174                       80.0
bank 1        162                       77.4
============  ==========  ============  =================

The response units take half the new logic, since their input
multiplexers are rebuilt whole from the late netlist (1,705 of the
removed cells are the frozen OA222 muxes). The frozen muxes
would serve with their local inputs moved to a gated PPN (about 40 gates
a port). That estimate was not tried, since no tool here finds such
rewiring points.

New flops are SDFH scan flops of the late flop's drive and threshold
voltage. They and the new clock gates take their clock from the core_clk
tree leaf (or the leaf below their frozen clock gate) nearest their place,
and a new clock gate drives its own 17 flops directly::

   [INFO FLW-0717] Clock pins hooked to 138 nets, at most 16 new pins on one tree leaf.

Each unit's new flops are spliced into one chain as a run, entry by entry
and the unit's other flops last, ahead of the chain's flop nearest the
run, as specification 13.8 deals them. The banks' event flops form runs
of their own in chains 4 and 5. The chain lengths are given in the
following table.

=====  ======  ======
Chain  Before  After
=====  ======  ======
0      2,496   2,771
1      2,496   2,770
2      2,496   2,770
3      2,497   2,771
4      2,496   2,649
5      2,496   2,649
6      2,497   2,620
7      104     104
=====  ======  ======

Every start cell was locked around ``detailed_placement`` and set back
to PLACED after it::

   [INFO FLW-0728] check_placement passed.
   [INFO FLW-0724] Cells added 12672, removed 5443, resized 0, moved 0 of 92214 kept.
   [INFO FLW-0729] New cells outside the free rows: 11137 of 12672.
   [INFO FLW-0726] Free rows intake_0: 287 new cells, 52.2 of 54.0 um2 (97%).
   [INFO FLW-0726] Free rows registers: 603 new cells, 125.7 of 129.6 um2 (97%).

The new cells moved 0.3 um on average and 14.9 um at most from the places
that the script gave them. Each unit's free rows are full, and the rest
of its cells stand in the rows around them. Against the free rows that
run s01 keeps (259.2 um2 beside each intake, 453.6 um2 beside the
register block), this patch's cells would fill 116% to 152% beside the
intakes (301.6 to 394.1 um2 at 0.27 um a row) and 99% beside the
register block (448.5 um2).

No spare cell was used. The patch is thousands of cells, the spare gates
stand only beside the intakes and the register block, and the spare
flops have no scan input (specification 13.8).

4. Check
========

``make late-change-check`` compares the patched database's netlist with
the late netlist and with the start::

   cone ends: late 21684, start 20110, patched 21716, late ones missing in the patched database 0
   untouched cone ends 18210: 0 differ from the start database
   patched cone ends 3474: 3474 proven equal to the late netlist, 0 not proven
   registers on another clock source than in the late netlist: 0

Every cone end that the patch did not touch is structurally as in the
start database, and section 2 proved those functionally unchanged from
the frozen to the late netlist. Every patched cone end is proven equal to
the late netlist's. The check compares functional mode only, so the scan
inputs and scan enables are not compared. It also rests on the start
database being equivalent to its frozen synthesis, which sign-off's
``equiv`` judges on the frozen database and which was not run on b01's.

The check was seen to fail on planted faults (section 7).

5. Timing at the placement estimate
===================================

Nothing was repaired, so these figures show what the routed ECO must
mend, not what it will reach. The start and the patched database are
compared in the following table (``estimate_parasitics -placement``,
propagated clocks, both corners).

==============================  ==============  ==============
Figure                          Start (b01)     Patched
==============================  ==============  ==============
worst setup slack               +10.4 ps        -2,154.3 ps
total negative setup slack      0.0 ps          -1,236,670 ps
worst hold slack                -37.0 ps        -185.2 ps
standard-cell area, taps apart  14,338 um2      15,524 um2
utilization, macros included    59%             62%
==============================  ==============  ==============

The worst new paths are listed in the following table.

=========  ============  ============================================  =========
Corner     Check         Endpoint                                      Slack
=========  ============  ============================================  =========
slow       setup         u_block_table.lost (register block)           -2,154 ps
slow       setup         u_block_table.copy_update[41]                 -2,078 ps
slow       setup         bank 0 arrival queue 3, entry 1 clock gate    -2,042 ps
slow       hold          port 1 copy entry 0, ``entry_rid[0]`` SI      -185 ps
fast       setup         u_block_table.lost                            -533 ps
fast       setup         port 3 ``occupancy[1]`` (through new flops)   -764 ps
fast       hold          port 1 copy entry 0, ``entry_rid[0]`` SI      -106 ps
=========  ============  ============================================  =========

The table's update path runs through 13 unbuffered x1 gates of up to
335 ps each, from a table entry's valid bit to ``lost``. The dispatch
path from intake 3 to bank 0's arrival queue crosses about 350 um through
x1 gates, as frozen paths did before repair. A new clock gate adds about
130 ps of insertion ahead of its 17 flops, and the hold misses are shift
paths into the first flop of a run, or of a clock gate's group within
it, where the shift path changes clock leaf.

6. What failed on the way
=========================

* Yosys's ``equiv_simple`` did not finish the walker's 3,000 cone ends in
  seven minutes (SEC-DED syndromes of 64 inputs). ABC's FRAIG sweep left
  17 of them open, and ``&cec`` with XOR balancing proved each in under
  a second.
* Reuse by value alone would have given 8,376 new cells, but 230 of the
  first round's 1,132 pairs proved different.
* One late net could take different frozen nets from different units,
  and only the last was proven. The check then left 25 cone ends of bank
  1 unproven, with a counterexample that clears every walker error bit.
  Every pair is now proven.
* The dead-gate sweep destroyed a net listed twice, and OpenROAD aborted
  in ``dbTable::destroy``. Nets are now handled by name.
* Eight new flops carry names that start flops hold (the intake entry's
  shifted ``head[0]`` and ``tail[1]``), and ``dbInst_create`` refused
  them. They are named with ``_late`` ahead of the synthesis suffix.
* The banks' new cells were first placed at the core's corner, since the
  database escapes the brackets of instance names and the unit's prefix
  did not match. That run gave -2,735.5 ps of setup. Names are now
  compared unescaped.

7. Planted faults
=================

``tests/cases/late_check_bad_input.sh`` copies the patched dump, plants
one fault in each copy and expects the check to fail on it with the line
named in the following table. The clean dump passes (exit 0), and the
four runs took 2 min 19 s.

==============  ==========================================  ===============================
Fault           Change to the dump                          Check's line
==============  ==========================================  ===============================
moved_input     a new flop's D pin on another new flop's    not proven
                D net                                       D:g_bank[0].u_bank.poison_rid[0]
touched_cell    a start inverter ahead of a start flop's    untouched cone ends 18210: 6
                D pin fed from another inverter's input     differ from the start database
moved_clock     a new flop's clock pin on an axi_clk leaf   registers on another clock
                                                            source than in the late
                                                            netlist: 1
==============  ==========================================  ===============================

Each fault gave exit 1 with its line. No fault was planted in the scan
connections, which the check does not compare.

8. Open
=======

* The routed ECO: repair of the new nets (``repair_design``,
  ``repair_timing``), clock-gate balance and hold of the spliced shift
  paths, then routing of the 15,914 changed nets alone, fill and GDS, as
  ``flow/eco.tcl`` does for the routed repair.
* The start must be run s01's signed-off ``6_final.odb``, whose free rows
  are larger and named by the block property. Its free rows beside the
  intakes hold 66% to 86% of this patch's cells for each port.
* The response units' rebuilt muxes, and the intake logic that synthesis
  shares among the four copies (``block_all`` among it) and that the
  patch places at intake 0.
* The ECO's sign-off configuration: its ``[files]``, and ``[frozen]``
  with the frozen routed database as start, listing the 5,443 removed
  cells and the added flops under ``except``.
* The project's target check (``scan_chains``, ``scan_flops``) and the
  scan shift simulation were not run on the patched database.
