======================================
p04: detailed placement step, runtime
======================================

1. Run
======

Detailed placement took 3 to 3.5 minutes of every run. The step was run
three times on p03's resized database (``3_4_place_resized.odb``, copied to
its own variant) with 8 threads, changing one ORFS setting at a time::

   make -f $FLOW_HOME/Makefile ... FLOW_VARIANT=p04 ENABLE_DPO=1 do-3_5_place_dp
   make -f $FLOW_HOME/Makefile ... FLOW_VARIANT=p04 ENABLE_DPO=0 do-3_5_place_dp
   make -f $FLOW_HOME/Makefile ... FLOW_VARIANT=p04 ENABLE_DPO=1 SKIP_REPORT_METRICS=1 do-3_5_place_dp

2. Results
==========

The three runs are compared in the following table (the step's own log and
metrics).

====================================  ==========  =============  ==============
Setting                               Time        HPWL           Slow TNS
====================================  ==========  =============  ==============
stock (DPO on, metrics on)            3 min 30 s  649,339 um     -13.4 ps
DPO off                               2 min 45 s  658,516 um     -104.6 ps
DPO on, SKIP_REPORT_METRICS = 1       0 min 57 s  649,339 um     not reported
====================================  ==========  =============  ==============

The optimizer costs 45 s and is worth its 1.4% of wire length and 90 ps of
TNS, so it stays on. The stage report takes 2.5 minutes and changes nothing
in the database, so the flow skips it (commit f1cbae6) and gives its figures
through ``make flow-report``. ORFS runs the same report at the end of the
floorplan, resizing and later stages.

3. Not checked
==============

The worst slack of the run without the optimizer was not kept.
