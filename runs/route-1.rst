route-1: first global and detailed route
========================================

Commit b254297, ``make route`` with 12 threads on the cts-1
database. Signals are routed on M2 to M7 and clock nets on M4 to M7.

Global route
------------

Pin access took 8 minutes and global routing 7, with the platform's layer
adjustment of 0.25. Congestion cleared in the router's extra iterations,
and the final report has no overflow on any layer:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1171358        495506           42.30%             0 /  0 /  0
   M3             1589819        499893           31.44%             0 /  0 /  0
   M4             1224596        402252           32.85%             0 /  0 /  0
   M5             1282191        120118            9.37%             0 /  0 /  0
   M6              928304        185930           20.03%             0 /  0 /  0
   M7              936199         19830            2.12%             0 /  0 /  0
   Total          7132467       1723529           24.16%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1235489 um

The antenna check after global routing found no violation, so no diode
was inserted.

A first attempt ran the flow's repair at global route. Its setup repair
worked 30 minutes on 428 endpoints and stayed at -18 ps on the DPCM sums
of the residual path, with hold repair still to come, so it was stopped and
the stage runs without it (``SKIP_INCREMENTAL_REPAIR``). The repair then
falls to an ECO on the routed database. With global-route parasitics and no
repair, the flow reports:

=============================== ===================================================
Figure                          Global route, no repair
=============================== ===================================================
Setup WNS / TNS (both corners)  -82.4 ps / -8.49 ns
Worst setup path                ``first_row`` to ``g_dpcm[2].g_column[0].sums[3][19]``
Setup skew (flow report)        334 ps
Slew violations                 100 reported, worst -232 ps at a placement buffer
Capacitance, fanout             none
=============================== ===================================================

The worst setup path starts at ``first_row`` of the residual path, clocked
at 514 ps through the ungated register tree, which the tree builder has
delayed by seven buffers to meet the clock gates' branches. The tree and
the scan chain order (see cts-1) are the causes to fix before the repair.

Detailed route
--------------

Detailed routing started with up to 20 rounds. The first round took 51
minutes at 12 threads, with a peak of 45.6 GB of the machine's 47 GB, and
left 51,645 markers, two thirds of them on M2:

::

   [INFO DRT-0199]   Number of violations = 51645.
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   EOL                  0      0   3216      0    478      0    252      0     16      0      6      0      2
   Metal Spacing      145      0   1337      0   2739      0    918      0    107      0     56      0      6
   Recheck             26      0   7782      0   5203      0   1322      0    276      0     97      0     28
   Short                0      1   4886    173   1063     25    717     30     72     11    131      3      0
   eolKeepOut           0      0  16599      0   1717      0   1210      0    105      0     27      0      6
   Total wire length = 1001309 um.

Global routing had put 42% of M2's tracks to use against 9% of M5's and 2%
of M7's, with the same adjustment of 0.25 on every layer, so the router
packs M2 and repairs it round by round. The run did not reach the end of
its rounds within the session and was stopped, so this run has no routed
database, GDS or sign-off report. The next run should raise the global
route adjustment on M2 and M3 so that the longer nets go up to M4 to M7,
judge it at global route, and route with the repair fixed first (see
cts-1), since each detailed route of this design costs about an hour and a
half at 12 threads.

Global route trial with less of M2 and M3
-----------------------------------------

A second global route of the same cts-1 database, with adjustments of 0.65
on M2, 0.5 on M3, 0.3 on M4 and 0.15 on M5 to M7, again ended with no
overflow:

========= ================== ==================
Layer     Demand, 0.25 flat  Demand, trial
========= ================== ==================
M2        495,506            268,707
M3        499,893            414,932
M4        402,252            503,424
M5        120,118            234,977
M6        185,930            300,887
M7        19,830             25,824
Wire      1,235,489 um       1,262,971 um
========= ================== ==================

Demand on M2 falls by 46% for 2.2% more wire, so the flow now sets these
adjustments before global routing (``flow/pre_global_route.tcl``). Detailed
routing has not been run with them.
