grt-8: the first layout of synth-2 and cts-7, hold left to global routing
========================================================================

grt-8 is ``make final NUM_CORES=12`` from an empty build at commit a9ba843,
the first run of the synth-2 netlist and the cts-7 tree stage together. It
ran twice to the end of the tree stage. The first tree stage (cts-8a) ran
the committed ``flow/post_cts.tcl``. For the second (cts-8) the hold repair
was taken out of that script in the working tree, and that run went on
through global routing. Its detailed routing was stopped 8 minutes in,
because the global-route result was not worth routing (below) and the run
could not reach sign-off in this session. Nothing of cts-8's script change
was committed.

Tree stage
----------

The hooks before the repair gave the same tree both times.

========================================== ==================================
Figure                                     cts-8 (cts-7c trial)
========================================== ==================================
Port registers at FF (port_clock)          582 ungated in 73 groups,
                                           223.5 to 250.1 ps, mean 233.6,
                                           target 242.7 ps
Leaves (clock_leaves)                      28 drivers moved onto their
                                           sinks (33), 46 far registers
                                           moved, 99 leaf drivers BUFx12f
Scan restitch                              1,480 late hops before, 21 after
                                           (worst 61.5 and 70.0 ps)
Chain ends (chain_ends)                    4 onto port buffers, 10 on
                                           buffers of their own, 8 behind
                                           gates left
Setup repair (50 ps margin)                903 endpoints, 962 cells resized
                                           (862 by Vt), 17 buffers;
                                           +36.5 ps at its end (+49.9)
========================================== ==================================

cts-8a then repaired hold as the tree stage has done since cts-3. It found
27,475 endpoints below the 15 ps margin and inserted 9,927 hold buffers in
407 s (+3.5% area), ending at -13.9 ps on the scan input of
``u_residual_path/port_valid`` (RSZ-0064). The trees of cts-5 to cts-7
stopped that repair after about 200 buffers on one scan hop they could not
mend, so this is the first tree stage since cts-4 whose hold repair ran to
its end. On grt-6 only 1,028 endpoints were below the margin at global
route, so cts-8 left hold to the repair after global routing.

Global route
------------

========================================== ==================================
Figure                                     grt-8 (grt-6)
========================================== ==================================
Overflow                                   none (none)
Global-route wire                          1,209,913 um (1,239,461)
Capacity used, M2 / M3 / M4                49.5% / 36.8% / 43.4%
                                           (50.4 / 37.7 / 43.6)
Before repair                              setup -28.0 ps (TNS -0.51 ns),
                                           hold -399.7 ps (-67.9, -0.85 ns,
                                           -52.8)
Slew and capacitance repair                49 slew misses; 64 buffers,
                                           10 resized
Setup repair                               14 of 72 endpoints, 23 resized,
                                           1 buffer
Hold repair                                27,041 endpoints below 15 ps;
                                           1,431 hold buffers, +3.3% area,
                                           about 110 minutes (1,028
                                           endpoints, 212 buffers)
After repair                               setup -15.1 ps (TNS -36 ps),
                                           hold -23.5 ps, 14 slew misses at
                                           SS up to 400.8 ps (+4.8, +5.0)
Stage time                                 2 h 10 min on 12 threads
========================================== ==================================

The -399.7 ps hold is ``scan_en`` at the SE pins, which the flow times with
the func clock and no input delay (sign-off holds ``scan_en`` constant in
both modes). The first 12 hold buffers mended those paths at the root and
took hold TNS from -2,612.6 ns to -33.7 ns. Most of the 110 minutes then
went into scan hops and the xbus stages one endpoint at a time, and the
repair ended on the scan input of ``g_dpcm[1].row_last_sum[19]`` at
-23.4 ps, whose data also carries a setup path. The slew misses are the
outputs of new HB buffers in ``u_res_buf[1]``.

So leaving hold to global routing gained no area and cost about 100
minutes and the margin. ``flow/post_cts.tcl`` keeps the hold repair in the
tree stage, with this result in its comment. Why grt-6 saw so few hold
endpoints below the margin after a tree repair of only 199 buffers was not
found.

Not done
--------

No detailed route, sign-off or own check ran on grt-8. The rtl check on the
synth-2 netlist, which needs the final database, is still not run.
