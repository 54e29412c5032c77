=====================================================================
l02: late-change patch rectified at a few start nets
=====================================================================

1. Run
======

Run l01 copied every changed cone end of the late change (specification,
section 13) from the late netlist, so the response units' input
multiplexers, the banks' arrival queues and the register read-out were
rebuilt whole, although their RTL is unchanged. Their cone ends change
only because a few signals that feed them change: the intake's head entry
is now answered by the local path when it is blocked, with PPN 0 and a
POISONED status, and the read data gains four selects. This run keeps the
start cells of those cones and rewrites the start database at those
signals instead, then proves every cone end against the late netlist as
l01 did. It stops at the placed patch and its proof. Nothing is repaired
or routed.

The start is run s03f's base routed database (``base/6_final.odb`` with
its ``6_final.sdc``) and the frozen netlist ``1_2_yosys.v`` beside it,
copied into ``build/eco/start``. The commands were, at two threads::

   make late-change-faults ECO_START=build/eco/start/6_final.odb LATE_CORES=2
   make late-change-counts ECO_START=build/eco/start/6_final.odb

The late synthesis took 2 min 55 s and the cone comparison about
5 min 30 s. The patch, placement, check and planted faults took 9 min 35 s
together, and the largest process (OpenROAD on the patch) peaked at
2.75 GB.

2. Method
=========

The cone comparison is l01's and gives the same pairs: 1,526 flops and
80 clock gates added, 1,868 kept cone ends whose function changed and
1,606 new ones. ``eco/late_points.txt`` then names where the start is
rewritten, each row with its reason, and ``eco/late_rectify.py`` applies
the rows to the start database's own netlist.

A point row names a start register and a register of the late netlist.
The readers of the start register's output, or those of them that lead
only to one unit's cone ends, are moved to a new two-input gate of the two
registers. The gate's function is not written in the table. Every one of
the ten two-input functions is simulated for each row, the rows together,
and the choice under which most kept cone ends equal the late netlist's
is kept. A cofactor row keeps the start cone of a cone end and ORs or
ANDs it with the late cone of that end, synthesized again by Yosys and
ABC with the frozen select registers held at 0. Every cone end that a row
reaches is then proven with ABC against the late netlist. The ends that
are left, and the new ends, are copied from the late netlist as in l01,
reusing start nets by normalized structure or by proven value. The rows
are given in the following table, with their results from the patch's own
lines.

==========  ==================================  ============================  ==============================
Row         Start net, readers, late signal     Function chosen               Result
==========  ==================================  ============================  ==============================
bypass      each intake's head bypass bit,      AND of the two QN outputs,    13 readers (3 or 4 a port),
            all readers, the late head          that is, not (bypass or       1 gate a port
            blocked bit                         blocked)
page        the head's 36 page-number bits,     OR of the page bit's QN and   1,296 readers (9 a bit),
            readers toward the response unit    the inverted blocked QN,      36 gates and 1 inverter a
            alone, the late head blocked bit    that is, not (page and not    port
                                                blocked)
read data   the register block's read data,     OR with the late read-out     20 cone ends, 441 cells and
            the late read-out cone with         cone                          20 OR gates
            selects 0 to 18 held at 0
==========  ==================================  ============================  ==============================

The patch printed::

   cone ends equal to the late netlist under simulation: 18395 of 20078 before the points, 20012 with them
   cone ends reached by the points 1800, of which changed 1800; changed ends proven equal 1800 of 1868, unchanged ends the points broke 0
   cofactor D:u_regs.u_core.ack_rdata[*]: 20 cone ends, 441 cells with 19 registers held at 0, 20 ends combine
   cofactor ends proven equal 20 of 20
   attempt 9: 4393 new cells, 67 pairs reused by value, 0 of them new, 0 not proven
   point gates 613, still serving 613, readers moved 1329; cone ends copied from the late netlist 48

The two point rows fix 1,800 of the 1,868 changed ends: every changed end
of the banks, of the response units but their POISONED status bit, and of
the intakes but two a port. The 48 ends copied are the status bit of each
response entry and output register (9 a port, 25 cells a port), two
intake ends a port, and the register block's ``accessing``, ``ack``,
``ack_error`` and ``select[18]``. The two intake ends are the head's
bypass bit and the tail's blocked bit: the register pairing keeps the
start's tail bypass register for the late tail blocked bit and adds a
flop for the bypass bit, so the head's bypass bit reads the new flop, and
the blocked bit's request check (about 345 cells a port) is counted with
it. The status bit cannot be fixed at a point, because the
frozen intake answers a constant OK status and synthesis folded it into
the response multiplexers.

3. Counts
=========

The placement step's own lines::

   [INFO FLW-0730] Removed 130952 filler and decap cells.
   [INFO FLW-0724] Cells added 6680, removed 99, resized 0, moved 0 of 94429 kept.
   [INFO FLW-0725] Nets changed or new 7478, removed 99.
   [INFO FLW-0729] New cells outside the free rows: 266 of 6680.

The whole patch is compared with l01's in the following table. l01
started from run b01's global-routed database.

===================================================  ============  ============
Patch                                                l01           l02
===================================================  ============  ============
logic cells added                                    10,998        5,006
of them point gates / cofactor cells / copied        0 / 0 /       152 / 461 /
                                                     10,998        4,393
flops added (SDFHx1 and larger scan flops)           1,526         1,526
clock gates added                                    80            80
scan-enable buffers added                            68            68
cells added in all                                   12,672        6,680
cells removed (dead gates)                           5,443         99
cells resized                                        0             0
start cells moved                                    0 of 92,214   0 of 94,429
nets changed or new                                  15,914        7,478
nets removed                                         5,443         99
standard-cell area, taps and fillers apart           14,338 to     14,276 to
                                                     15,524 um2    15,424 um2
===================================================  ============  ============

The counts by unit (``make late-change-counts``) are given in the
following table beside l01's logic cells by unit. A new cell counts for
the unit whose cone end needed it first, and logic that synthesis shares
among the four intake copies (the table copy's entry loads, 743 cells)
counts with intake 0. A removed cell counts for the unit whose cone ends
it served in the start, and a changed net for the unit of a new cell on
it. l01 counted removed cells and nets for the whole block only.

================  ===========  ===========  =====  ======  =======  =======
Unit              Logic l01    Logic l02    Flops  Clock   Removed  Nets
                                                   gates
================  ===========  ===========  =====  ======  =======  =======
port 0 intake     1,157        1,085        275    16      1        1,441
port 0 response   1,549        62           0      0       14       156
port 1 intake     419          346          274    16      1        679
port 1 response   1,261        62           0      0       14       153
port 2 intake     419          346          274    16      1        675
port 2 response   1,327        62           0      0       35       161
port 3 intake     414          346          274    16      1        673
port 3 response   1,262        63           0      0       16       161
bank 0            174          51           17     0       0        89
bank 1            162          51           17     0       0        94
register block    2,854        2,532        395    16      14       3,100
scan enable       68           68           0      0       0        38
shared            n/a          0            0      0       2        58
================  ===========  ===========  =====  ======  =======  =======

A response unit now takes 37 point cells and 25 copied cells, against the
estimate of about 40 in l01. A bank's 51 cells are its new poisoned-RID
output, which is new logic. The register block keeps most of its count,
since its new table, status and 16-entry read-out are new function. Its
changed ends take 496 cells, against 803 when this run's patch copied the
read data, before the cofactor row was added.

4. Width against the free rows
==============================

The free rows of s03f are 80 um by 12 rows beside each intake (960 um of
row, 259.2 um2) and 120 um by 14 rows beside the register block (1,680 um,
453.6 um2), as ``flow/free_rows.tcl`` sets them. The width that the new
cells need, flops included, is compared with them in the following table,
from the placement step's FLW-0704 and FLW-0726 lines. l01's widths are
against the same rows.

============  ==========  ==========  ===========  =========================
Unit          l01 width   l02 width   Free rows    l02 new cells in the rows
============  ==========  ==========  ===========  =========================
intake 0      1,459.6 um  854.7 um    960 um       1,392 of 1,438, 87% full
intake 1      1,122.9 um  594.5 um    960 um       691 of 698, 61% full
intake 2      1,136.5 um  594.5 um    960 um       696 of 698, 61% full
intake 3      1,117.0 um  594.8 um    960 um       701 (some of other units),
                                                   62% full
registers     1,661.2 um  1,554.2 um  1,680 um     2,934 of 2,943, 93% full
bank 0 / 1    80.0 /      37.7 /      none         nearest the bank's cells
              77.4 um     37.7 um
============  ==========  ==========  ===========  =========================

Every unit's patch now fits the length of its free rows. Intakes 1 to 3
leave a third of their rows free. Intake 0 holds the shared table-copy
logic as well and is 87% full, and the register block is 93% full, where
the specification (section 13) expects 81% for each intake and 85% for the
register block.

The placement sets new cells a quarter of their width apart where the
rows allow it and closer where they do not (1.10 at intake 0, 1.06 at the
register block), and widens the rows only when the cells do not fit side
by side. Spaced at 1.25 as in l01, the rows of intake 0 and of the
register block were widened and 2,236 new cells stood outside the free
rows. No spare cell of ``flow/spares.tcl`` is used. The point gates are
36 OR gates a port, and a spare cluster holds no OR gate and at most six
cells of a kind.

5. Check
========

``make late-change-check``::

   cone ends: late 21684, start 20110, patched 21716, late ones missing in the patched database 0
   untouched cone ends 18210: 0 differ from the start database
   patched cone ends 3474: 3474 proven equal to the late netlist, 0 not proven
   registers on another clock source than in the late netlist: 0

Every cone end is either structurally as in the start, and proven
unchanged from the frozen to the late netlist by the cone comparison, or
proven equal to the late netlist. The check now also proves, rather than
compares, any unchanged cone end that the patch lists as reached by its
gates (``patch.touched.json``). That list is empty in this run.

The planted faults are given in the following table. ``moved_point`` is
new in this run. It moves a point gate's input to another page bit.

==============  ================================  ========================================
Fault           Change to the dump                Check's line
==============  ================================  ========================================
moved_input     a new flop's D pin on another     not proven
                new flop's D net                  D:u_regs.u_core.u_block_table.waiting_rid[9]
touched_cell    a start inverter ahead of a       untouched cone ends 18210: 6 differ from
                start flop fed from another       the start database
                inverter's input
moved_point     a point gate's input on another   not proven
                point gate's input net            D:g_port[3].u_response.g_entry[0].stored[45]
moved_clock     a new flop's clock pin on an      registers on another clock source than
                axi_clk leaf                      in the late netlist: 1
==============  ================================  ========================================

The clean dump passes (exit 0) and each fault gives exit 1 with its line.
The check rests on the start being equivalent to the frozen synthesis.
Sign-off's ``equiv`` passed on s03f's repaired database, not on this base
database, and it was not run here.

6. Timing at the placement estimate
===================================

Nothing was repaired, so these figures show what the routed ECO must
mend. The start and the patched database are compared in the following
table (``estimate_parasitics -placement``, propagated clocks, both
corners).

==============================  ==============  ==============  ==============
Figure                          l01 patched     s03f start      l02 patched
==============================  ==============  ==============  ==============
worst setup slack               -2,154.3 ps     +7.8 ps         -1,083.6 ps
total negative setup slack      -1,236,670 ps   0.0 ps          -684,570 ps
worst hold slack                -185.2 ps       -28.8 ps        -218.9 ps
==============================  ==============  ==============  ==============

The worst paths are listed in the following table. The point gates stand
on frozen paths, so the paths through them are listed apart.

=======  ======  ==============================================  ===========
Corner   Check   Endpoint (path)                                 Slack
=======  ======  ==============================================  ===========
slow     setup   ``u_regs.u_core.ack_rdata[5]`` (cofactor)       -1,083.6 ps
slow     setup   ``u_block_table.waiting_rid[1]`` (new flop)     -998.2 ps
slow     setup   port 2 response entry 3 status (point gate)     -183.3 ps
slow     setup   bank 0 ``read_data`` (point gate, dispatch)     -155.0 ps
slow     hold    port 0 table copy entry 0, ``rid[0]`` SI        -218.9 ps
fast     setup   ``u_regs.u_core.ack_rdata[4]`` (cofactor)       -228.0 ps
fast     hold    port 0 table copy entry 0, ``rid[0]`` SI        -134.7 ps
slow     hold    through the point gates                         +99.3 ps
fast     hold    through the point gates                         +45.9 ps
=======  ======  ==============================================  ===========

The read-out path runs from the table's entries through the 16-entry RID
multiplexer of x1 cells into ``ack_rdata``. The point gate on the bypass
bit adds 112 ps to the intake-to-bank dispatch and to the response unit's
valid path, on paths that had at least 7.8 ps of slack in the start at
the same estimate, so the routed ECO must size that gate or move it. The
hold misses are shift paths into the first flop of a spliced run, as in
l01.

7. What failed on the way
=========================

* Choosing each row's function alone picked the wrong one for the bypass
  bit (bypass and not blocked). It fixed the response units' data bits
  before the page-bit row existed and gave 19,545 equal ends against
  20,012, but left every valid, dispatch and bank end changed. The rows'
  functions are now chosen together.
* The cofactor's first synthesis read only the LVT Liberty files, so the
  late cone's RVT and SLVT cells stood as black boxes and nothing was
  held at 0 (828 cells for the cone's 843). All files are now read for the cells'
  functions and LVT alone is mapped to (441 cells).
* A cofactor row for ``ack_error`` combined with no function (its start
  end ANDed or ORed with the cofactor never matched), and was dropped.
  Its end is copied (one of the four register block ends).
* The first placement from the routed start ran over 10 min in detailed
  placement and was stopped: the filler and decap cells filled every free
  row. They are now removed before placement (130,952 cells), and the
  routed ECO must fill again.
* A cone comparison started again for nothing, because its make rule
  depended on ``eco/late_rectify.py``, and was stopped. It no longer
  depends on it.

8. Open
=======

* The routed ECO: repair of the new nets and the point gates' paths,
  clock-gate balance and hold of the spliced shift paths, fill (the
  removed fillers and decaps), routing of the changed nets, GDS.
* The status bit of each response entry (25 cells a port), the intake
  head's bypass bit and tail's blocked bit and four register block ends
  are still copied. Intake 0
  holds 743 cells of table-copy logic that synthesis shares among the
  four intakes, and drives intakes 1 to 3 from there.
* The ECO's sign-off configuration (``[files]``, ``[frozen]``) and the
  project's scan target check and scan shift simulation were not run on
  the patched database. The check compares functional mode only, so scan
  inputs and scan enables are not compared.
* The start's equivalence with the frozen synthesis was not checked on
  this base database (section 5).
