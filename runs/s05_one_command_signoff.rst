=====================================================================
s05: make signoff of one commit from a clean clone, in one start
=====================================================================

1. Run
======

A clean clone of commit 5a07d5e with its build folder a new, empty link,
fourteen flow threads, the detailed router under jemalloc, started at
03:23:31 UTC and not touched afterwards::

   /usr/bin/time -v make signoff

Against run s03's last flow, the commit changes only the routed repair's
windowed route: a kept net that the router's check names beside a routed
net is routed alone in the next scratch route, and a scratch route runs
to iteration 8 (trial er03). An earlier start of the same kind (s04, commit
f714780) was stopped by hand in placement once trial er03 showed that its
releases did not converge.

Trials er03 and er04 and a CI run (``.ci/run`` of 0a9c302, nice 19) ran
beside it on the same machine, so its stage times from the tree stage on
are longer than s03's and are not the flow's own.

2. Stages
=========

Every database up to the detailed route matches run s03's, although s03 was
built in three starts from commits f576d50 to 200386b: the synthesized
netlist, ``3_place.odb`` and ``4_cts.odb`` are byte for byte the same, the
global route's hook logged the same lines (57 early port registers, 59
clock buffers), and the detailed route went through the same counts to the
same wires::

   Number of violations = 41165.  6172.  4852.  109.  1.  0.
   Total wire length = 974316 um.
   Total number of vias = 1149923.

The global-routed database itself differs from s03's in its bytes, not in
any figure read here. Stage times and peak memory, against s03:

=======================  ==========  ==========  ==============
Stage                    s05         s03         s05 peak
=======================  ==========  ==========  ==============
Synthesis                3:10        2:53        0.9 GB
Floorplan                1:07        1:06        1.2 GB
Placement                13:45       10:46       2.1 GB
Clock tree               13:05       9:23        2.6 GB
Global route             27:48       15:59       4.2 GB
Detailed route           2:08:19     1:34:47     37.0 GB
Fill                     0:34        not read    1.2 GB
=======================  ==========  ==========  ==============

The clock tree, global route and detailed route ran beside trials er03
and er04 at eight threads, and the detailed route's last two hours beside
the CI run as well.

3. Routed repair
================

The final report step ended at 06:37 and sign-off's extraction of the
routed base at 06:48. The routed repair then began as s03f's had (setup
-34.6 ps, hold -0.9 ps, 7 clock leaves and 2 hold endpoints buffered, 9
cells added or resized), and its windowed route, with commit 5a07d5e's
release rounds, went as trial er03's version c did, then further::

   [INFO FLW-0615] Router's check: 96 violations in 49 tiles, 5 of them at routed nets or their cells (714 s).
   [INFO FLW-0615] Router's check: 68 violations in 20 tiles, 9 of them at routed nets or their cells (262 s).
   [INFO FLW-0615] Router's check: 62 violations in 26 tiles, 11 of them at routed nets or their cells (329 s).
   [INFO FLW-0615] Router's check: 100 violations in 24 tiles, 35 of them at routed nets or their cells (311 s).
   [WARNING FLW-0632] 35 markers of the router's check at routed nets remain after 6 scratch routes.
   [INFO FLW-0635] 40 nets routed again in 6 scratch routes.

The repair's own extraction then read setup -38.1 ps and hold +0.7 ps
before the threshold-voltage repair. Commit d737e9c turns the release
rounds off.

4. Sign-off
===========

``make signoff`` ended at 08:47:57 UTC, 5 h 24 min 26 s after its start
(exit 2), beyond the 5 h of the closure target with the trials beside it
and six scratch routes in its repair::

   FAIL  drc          3 of 5 items passed, 1259 s
           fail rule/M2.S.6: 6 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (232.58, 14.79) ...
           fail rule/M3.S.6: 14 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (238.42, 12.28) ...
   FAIL  routing      5 of 10 items passed, 1272 s
           fail rules/Corner_Spacing/M2: 8, rules/Corner_Spacing/M3: 21, rules/Corner_Spacing/M4: 1,
                rules/Lef58EolKeepOut/M2: 3, rules/Metal_Spacing/M2: 1 (all at nets the repair routed again)
   SIGNOFF FAIL oeiras_iommu (not signed off): 26 passed; failed: routing, drc; not applicable: lock, antenna, rebuilt, levels, faults, record

Every other check passed, and its figures against s03f's, with the same
base, are given in the following table.

==============================  ===================  ===================
Figure (sign-off, func)         s03f                 s05
==============================  ===================  ===================
Setup, SS / TT                  +3.4 / +171 ps       +4.5 / +171 ps
Hold, SS / TT / FF              +10.8 / +6.4 / +0.7  +10.6 / +6.4 / +0.7
                                ps                   ps
Port skew, core_clk, SS         27.0 ps              26.7 ps
Clock pin slew, TT              55.4 ps              55.4 ps
IR drop                         0.86%                0.86%
Power, workload at TT           150.6 mW             150.6 mW
Utilization / SLVT share        59.4% / 3.7%         59.4% / 3.7%
Wire                            974,252 um           974,271 um
Corner spacings (routing)       5                    30 and 5 other
                                                     markers
==============================  ===================  ===================

``s05_routed_repair.png`` is the repaired database that sign-off judged
(variant eco_vt), drawn by ``flow/layout_image.tcl``; the floorplan and
placement are s03's. The own checks passed (chains, reset, utilization, SLVT share, axi_clk
balance, throughput and latency). signoff/pending keeps s03f's rows, the
misses of the flow with the release rounds off, which is what the
repository now builds.

5. Margins by class
===================

The flow's own margin of each class, the loss from the global-route
estimate to sign-off's extraction of the routed base, and the margin left
at sign-off are given in the following table. They come from run s03's
records (s05's base is the same), where the routed figures are the routed
repair's own reading of sign-off's extraction, and from s03f's sign-off.
Only the reset path's and the port registers' margins were set from a
measured loss (run c02); the others stand as before.

=====================  ================  ===================  ==================
Class                  Flow margin       Loss, estimate to    Sign-off margin
                                         routed extraction    (s03f)
=====================  ================  ===================  ==================
Setup, func/SS         30 ps             65.2 ps (+30.6 to    +3.4 ps, after the
                                         -34.6 ps)            threshold-voltage
                                                              repair (3.0 ps)
Hold, FF               12 ps             12.9 ps (+12.0 to    +0.7 ps
                                         -0.9 ps)
Port skew, core_clk    32 ps at global   worst register       27.0 ps against
                       route, 48 ps      +26.1 ps off the     50 ps
                       after routing     mean after routing
Clock pin slew         62 ps at SS in    71.5 ps at TT on     55.4 ps at TT
                       the routed repair two pins before the  against 60 ps
                                         repair
Reset tree setup       stage clocked     60.4 ps data, 24.2   in setup above
                       about 100 ps      ps capture (c02)
                       early
=====================  ================  ===================  ==================

The setup loss of 65 ps exceeds the 30 ps margin, so the routed repair's
threshold-voltage swaps close it (26 cells in s03f). Hold loses about its
margin, and the routed repair's buffers and swaps take the rest, which
adds the new wires that the windowed route cannot yet leave clean.

6. Not run
==========

No stage of this run was started again or changed by hand. The flow of
d737e9c (release rounds off) has not run from a clean clone.
