==================================================================
d01: detailed route under jemalloc at fourteen threads
==================================================================

1. Why
======

Run s01's detailed route took 3 h 33 min 45 s at eight threads and peaked
at 39.8 GB of the machine's 48 GB, so more threads did not fit. Its memory
grew through each iteration and did not fall back between them, although
the router's own database was 3.4 GB once the tracks were assigned::

   [INFO DRT-0267] cpu time = 00:01:23, elapsed time = 00:00:29, memory = 3378.23 (MB), peak = 3377.41 (MB)
   [INFO DRT-0194] Start detail routing.
   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 0 violations.
       elapsed time = 00:01:51, memory = 12536.75 (MB).
       Completing 20% with 0 violations.
       elapsed time = 00:04:16, memory = 22071.05 (MB).
       Completing 30% with 11525 violations.
       elapsed time = 00:06:33, memory = 26920.90 (MB).

OpenROAD here is linked against glibc's allocator, which keeps memory
freed by many threads in per-thread arenas. The router's workers allocate
and free their grids a tile at a time, so most of that growth was freed
memory that the process still held.

2. Run
======

A scratch start of the same route on s01's global-route database
(``5_1_grt.odb`` of the base variant), fourteen threads, OpenROAD started
with Debian's jemalloc preloaded, memory of the process read every 15 s::

   read_db 5_1_grt.odb
   set_thread_count 14
   detailed_route -droute_end_iter 1 -verbose 1

   LD_PRELOAD=/usr/lib/x86_64-linux-gnu/libjemalloc.so.2 openroad -exit -no_init drt.tcl

It was stopped at 40% of its first iteration, once the comparison was
clear. The router's own lines::

       Completing 10% with 0 violations.
       elapsed time = 00:00:58, memory = 12195.32 (MB).
       Completing 20% with 0 violations.
       elapsed time = 00:02:00, memory = 21185.53 (MB).
       Completing 30% with 11525 violations.
       elapsed time = 00:03:16, memory = 8051.89 (MB).
       Completing 40% with 11525 violations.
       elapsed time = 00:04:54, memory = 18452.09 (MB).

3. Result
=========

The first iteration's progress and memory, against s01's:

==========  ========================  ==========================
Progress    s01 (8 threads, glibc)    d01 (14 threads, jemalloc)
==========  ========================  ==========================
10%         1 min 51 s, 12.5 GB       58 s, 12.2 GB
20%         4 min 16 s, 22.1 GB       2 min 0 s, 21.2 GB
30%         6 min 33 s, 26.9 GB       3 min 16 s, 8.1 GB
40%         9 min 53 s, 26.9 GB       4 min 54 s, 18.5 GB
==========  ========================  ==========================

The peak read from the process over the 4 min 54 s was 23.7 GB. The same
violations appeared at the same points (11,525 at 30%), and pin access
before the iteration took 2 min 19 s against 5 min 14 s::

   [INFO DRT-0166] Complete pin access.
   [INFO DRT-0267] cpu time = 00:32:10, elapsed time = 00:02:19, memory = 704.24 (MB), peak = 811.91 (MB)

Under jemalloc the memory falls back as tiles finish, where glibc's stayed
near its high mark.

4. The timer under jemalloc
===========================

The first start of run s02 (commit f409409) ran every ORFS step under
jemalloc. Its tree stage stopped after the hold repair::

   [INFO RSZ-0032] Inserted 113 hold buffers.
   Took 71 seconds: repair_timing -setup_margin 30 -hold_margin 12 -repair_tns 100 -hold -max_buffer_percent 60 -verbose
   Signal 11 received
    2# sta::LibertyPort::capacitance(sta::RiseFall const*, sta::MinMax const*, sta::OperatingConditions const*, sta::Pvt const*) const in /usr/local/bin/openroad.bin
    3# sta::FindNetCaps::operator()(sta::Pin const*) in /usr/local/bin/openroad.bin

The same step was started three more times on s02's placed database, each
in a scratch work folder of its own:

==========  ==========  ==================================================
Allocator   Threads     Result
==========  ==========  ==================================================
jemalloc    14          signal 11 in the setup repair, after 6 min 22 s
glibc       14          finished in 10 min 3 s
jemalloc    8           "Error: out of memory", signal 6, in the setup
                        repair after 6 min 30 s at 2.2 GB
==========  ==========  ==================================================

The stops fall at different points, so they do not come from one bad
input. Under glibc the same step ran through, as in every earlier run.
The flow therefore runs only the detailed router (``do-5_2_route``) under
jemalloc, whose first iteration ran without fault in the trial above, and
every step that times paths under glibc. The routed repair, which times
paths and may route again, stays under glibc at eight threads.

5. Change
=========

The detailed route runs under jemalloc (``FLOW_MALLOC`` and
``ORFS_ROUTER`` in ``flow/flow.mk``, Debian package libjemalloc2, which
``.ci/run`` installs), and the flow pins fourteen threads (``FLOW_CORES``),
since a run of ``make signoff`` has the machine to itself. A missing
library stops the flow, because fourteen router threads under glibc would
not fit in 48 GB. CI keeps eight threads for its placement beside the
function checks.

6. Not checked
==============

Only 40% of one iteration was run. The later iterations of s01 peaked
higher (39.8 GB in the second), and whether jemalloc holds them near the
first's level is measured by run s02, the first full route under it.
Results at fourteen threads differ in detail from those at eight, since
the router's output depends on the thread count.
