grt-10: the mended RTL to global routing
========================================

The four mends of this round (a corner request the reference fill now
always makes, the picture lead limit and the link readies cleared from the
reset pin register, rec_valid cleared the same way, and a third hold
register in the residual path) changed the RTL after final-10. grt-10 is
``make grt NUM_CORES=10`` from an empty build at f5d3b71 (RTL of 95aa625),
with every flow setting as on final-8. It shows what the mends cost at
synthesis and whether the tree stage and global routing still close.
``make drt1 NUM_CORES=14`` then routed its database in detail.

========================================== ================== ==================
Measure                                    grt-10             final-8 (RTL of
                                                              01d8b3f)
========================================== ================== ==================
Synthesized cells, area with the macros    131,735,           130,237,
                                           27,020.0 um2       26,875.5 um2
Core, die                                  293.22 x 195.48    the same
                                           um, 295.38 x
                                           197.64 um
Detailed placement, ideal clocks           -134.3 ps, TNS     -93.4 ps, TNS
                                           -143.6 ns, worst   -115.5 ns
                                           path from
                                           ``scan_en``
Tree stage setup repair, at its end        +19.8 ps           +48.1 ps
Tree stage hold repair, at its end         -14.8 ps, 436      -27.4 ps, 7,066
                                           hold buffers       hold buffers
Port registers at FF (port_clock)          582 ungated in 72  582 in 73 groups,
                                           groups, target     target 236.5 ps
                                           243.1 ps
Scan restitch                              17,613 flops in    17,409 flops;
                                           16 chains of 1,100 1,132 and 14
                                           and 1,101; late    late hops
                                           hops 2,072 before,
                                           20 after (worst
                                           74.6 ps)
Global route                               no overflow,       no overflow,
                                           1,306,204 um; M2 / 1,271,096 um;
                                           M3 / M4 51.1% /    50.1% / 37.7% /
                                           38.5% / 45.0%      43.4%
Before the repair after global routing     setup -97.1 ps     setup -89.2 ps,
                                           (TNS -7.35 ns),    hold -34.6 ps
                                           hold -21.9 ps
Slew and capacitance repair                228 slew misses;   154; 157 buffers
                                           260 buffers in 218
                                           nets, 133 resized
Setup repair                               45 of 228          27 of 136
                                           endpoints; 109
                                           resized (80 by
                                           Vt), 5 buffers, 1
                                           removed
Hold repair                                1,129 endpoints    653 endpoints,
                                           below 15 ps, 784   579 hold buffers
                                           hold buffers
After repair                               setup -0.49 ps     setup +3.8 ps,
                                           (TNS -0.85 ns),    hold +9.9 ps
                                           hold -14.7 ps, 2
                                           pins over the slew
                                           limit (348 and 344
                                           ps)
Cells after global route (``make cells``)  143,298 without    141,888
                                           taps and fill,
                                           15.7% SLVT
Stage times                                synthesis 340 s,   14 threads:
                                           floorplan 171 s,   568, 346, 2,569,
                                           placement 1,822 s, 1,815 and 2,116
                                           tree 1,889 s,      s
                                           global route 2,234
                                           s (10 threads)
========================================== ================== ==================

The mends add 1,498 cells and 144.5 um2 at synthesis, mostly the residual
path's third 192-bit hold register and its select. The core is sized from
the synthesized area at 50% and snaps to the same rows and sites, so the
floorplan is unchanged.

The tree stage and global routing end close to final-8 but not at its
margins. The hold repair after global routing met its 15 ps margin in its
own last iteration (it had worked 1,100 iterations on one scan input at
-4.1 ps, ``u_predictor/u_transpose/gather[1283]``), but after legalization
and the incremental route the worst hold slack read -14.7 ps. Setup ends
half a picosecond short. A scratch session on the database with placement
parasitics (not committed) names the shortest hold paths at FF: the
predictor's ``extras_load`` register, clocked at 224.9 ps, into the gated
``extra_side`` and ``dc_value`` registers at 326.3 ps, about 100 ps of
skew between the register branch and a gated branch. The flow's fix ECO
puts a delay cell in front of each endpoint whose hold slack is under 10
ps on the routed database, which is where final-8's -14.5 ps hold hop was
mended, but no such ECO has run on this RTL.

Detailed routing
----------------

The router ended with no marker after 2 h 6 min (7,563 s at 14 threads,
peak 47.8 GB with swap beside it), against 3 h 7 min on final-8:

======= ========== =========
Round   Markers    Minutes
======= ========== =========
0       37,371     26.7
1       4,214      43.8
2       2,475      28.4
3       92         15.0
4 to 6  6, 5, 5    4.1
last    0
======= ========== =========

It left 1,040,713 um of wire and 1,491,124 vias, M2 to M7, and the
antenna check found no violation.

SRAM clock pins
---------------

A scratch session on the global-route database reads the slew at the ten
SRAM clock pins (``report_slews``, placement parasitics): 58 to 91 ps at
the transpose banks, 167 to 199 ps at the residual buffers, 193 and 224 ps
at line buffers 1 and 2, and 410 and 468 ps at line buffers 0 and 3, whose
clock buffers stand beside taps 175 and 195 um away
(``flow/sram_clock.tcl``).

A scratch trial on grt-10's tree-stage database (not committed) put a
``BUFx8`` halfway along each of the three SRAM clock wires over 100 um and
legalized it. With placement parasitics the clock pins then saw 152 ps at
line buffer 0, 145 ps at line buffer 2 and 200 ps at line buffer 3, but
line buffers 0 and 3 were clocked 34 and 42 ps earlier, and the setup slack
of the paths into line buffer 3 fell from 61.8 to 22.4 ps (line buffer 0
from 59.9 to 27.8 ps). The tap choice in ``flow/sram_clock.tcl`` would have
to count the repeater's delay before this goes into the flow.

Not run on grt-10: the ECO, the final report, sign-off, our own checks on a
final database, and the hand-off views. The two slew misses at global
routing are for the ECO's load splitting. The layout picture is
``runs/images/grt-10.png`` (placement density of ``5_1_grt.odb``).
