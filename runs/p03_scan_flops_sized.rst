=====================================
p03: scan flops free for the resizer
=====================================

1. Run
======

The flow let the resizer use the SDF cells, which the platform bars, so that
scan flops with a heavy load can be sized up after the swap. The RTL was that
of commit 03fde78, which holds the registered B0 select of run p02 and a
later walk-cache change. The run was made with the new setting on the command
line, which commit f1cbae6 then made the default::

   make place FLOW_DONT_USE='*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*'
   make flow-report FLOW_DONT_USE='*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*'

Synthesis mapped no flop to an SDF cell (the netlist holds 17,606
DFFHQNx1_ASAP7_75t_L and no other flop).

2. Results
==========

The placed figures of p01, p02 and this run are compared in the following
table. p02 was made with the platform's list, on two threads in a work folder
of its own.

=========================  ==============  ==============  ==============
Item                       p01             p02             p03
=========================  ==============  ==============  ==============
RTL                        005aa4a+        f7eab69         03fde78
SDF cells usable           no              no              yes
Cells after synthesis      82,694          not recorded    81,939
Cells after placement      80,260          79,870          79,535
Cell area                  12,910 um2      12,871 um2      12,855 um2
Utilization                56.4%           56.4%           56.4%
Scan flops sized above x1  0               0               370
SLVT share                 13.6%           2.9%            3.0%
Slow setup WNS             -47.5 ps        +18.9 ps        -4.6 ps
Slow setup TNS             -309.9 ps       0.0 ps          -13.4 ps
Failing endpoints          9               0               4
Fast hold WNS (ideal)      0.8 ps          0.9 ps          0.9 ps
Runtime                    18 min 50 s     not recorded    22 min 17 s
=========================  ==============  ==============  ==============

As in p02, bank 0's address path is gone and the worst path is in the
level-2 walk cache, here from its read stage to its valid flops::

   u_walker -> u_walker        4 endpoints, worst -4.6 ps
   -4.6 ps  38 points  u_walker.g_cache[2].u_cache.stage_c[35]$_SDFF_PN0_/QN
                       -> u_walker.g_cache[2].u_cache.valid_bits[63][1]$_SDFFCE_PN0P_/D

The layout picture (``runs/p03_scan_flops_sized.png``) shows the same
arrangement as p01. Bank 1's lookup logic
fills the open zone east of the macro row, and some of bank 0's arrival
queues sit with bank 1, next to port groups 2 and 3.

3. Not checked
==============

The RTL differs from p02's, so this run does not show what the sized scan
flops gain. A pair of runs on one netlist, with and without the SDF cells,
is needed for that. The longer runtime matches a longer global
placement (8 min 47 s against 6 min 24 s) on a machine that other jobs were
using. Clocks are ideal, and nothing is routed.
