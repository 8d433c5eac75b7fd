grt-9: the throughput RTL at global route
=========================================

grt-9 is ``make grt NUM_CORES=14`` from an empty build at commit 5bec2d3,
whose RTL is that of 9eab4d9 (the throughput changes of ``runs/synth-3.rst``)
and whose tree stage keeps its hold repair (``runs/grt-8.rst``). The fix for
design review row R11 (01d8b3f, one more hazard term in the TU sequencer)
came after this run and is not in it. Detailed routing did not run, since it
takes about two and a half hours and there was no time left for it and the
sign-off run after it.

Results
-------

========================================== ==================================
Figure                                     grt-9 (grt-8; grt-6)
========================================== ==================================
Synthesized cells, area                    128,049, 26,658.9 um2 (125,963,
                                           26,427.1)
Floorplan, ideal clocks                    setup +93.5 ps (+99.1)
Detailed placement                         setup -43.4 ps (-73.2)
Tree stage setup repair                    769 endpoints below 50 ps; 364
                                           resized (278 by Vt), 14 buffers;
                                           +50.2 ps at its end (+36.5)
Tree stage hold repair                     28,120 endpoints below 15 ps;
                                           4,315 hold buffers, +3.7% area,
                                           -27.7 ps at its end (cts-8a:
                                           27,475, 9,927, +3.5%)
Port registers at FF (port_clock)          582 in 70 groups, 213.4 to
                                           244.4 ps, mean 223.8, target
                                           235.3 ps
Scan restitch, chain ends                  1,372 late hops before, 17 after;
                                           8 ends onto port buffers, 9 on
                                           buffers of their own, 6 behind
                                           gates left
Global route                               no overflow, 1,255,826 um;
                                           M2 / M3 / M4 50.9% / 37.6% /
                                           43.7% (grt-8: 1,209,913 um)
Before the repair after global routing     setup -69.9 ps (TNS -2.20 ns),
                                           hold -46.1 ps (-28.0, -399.7)
Slew and capacitance repair                123 slew misses; 72 buffers,
                                           99 resized (49; 64, 10)
Setup repair                               21 of 105 endpoints, 22 resized,
                                           1 buffer
Hold repair                                517 endpoints below 15 ps, 198
                                           hold buffers (27,041, 1,431;
                                           grt-6: 1,028, 212)
After repair                               setup +5.3 ps, TNS 0, hold
                                           +15.0 ps (-15.1, -23.5; grt-6
                                           +4.8, +5.0)
Cells after global route (make cells)      139,774 without taps and fill,
                                           15.0% SLVT (136,344, 13.1%)
Stage times (14 threads)                   synthesis 323 s, floorplan 159 s,
                                           placement 1,739 s, tree 1,536 s,
                                           global route 1,441 s
========================================== ==================================

The tree stage's hold repair ran to its end this time (4,315 buffers
against 9,927 on cts-8a) and left the repair after global routing 517
endpoints, which it met in ten minutes. So the throughput RTL reaches the
same state at global route as grt-6 did for the RTL of final-5: both margins
met, no overflow. The setup margin of 5 ps is the step to extracted routing
that final-2 showed. M2 is about 1.4 points fuller than on grt-8, from the
new fill and transpose logic.

Our own checks on this run's databases pass: ``make check`` on the
placement (utilization 49.8%, core 289.98 x 193.32 um, pins, keep-outs,
16 chains of 1,088 and 1,089 flops), ``make cells`` on the placement
(124,305 cells, 16.3% SLVT) and ``make clocks`` on the tree stage (94.5%
of 17,409 flops behind a gate; input registers clocked at 412.2 to
458.7 ps and output registers at 406.4 to 481.4 ps, placement parasitics).

Not done
--------

No detailed route, GDS, sign-off or own check on a final database ran on
this netlist, so every layout figure in the README is still final-7's. The
rtl check on the synth-2 flow has not run either. The first run to do that
is ``make signoff`` at the head, which takes about five and a half hours on
this machine with a swap file for the router.
