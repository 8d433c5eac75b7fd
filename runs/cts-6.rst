cts-6: scan chain ends on port buffers, and grt-6 with margins
==============================================================

Commit db5fd18 for the tree stage and 7d53038 for global routing (RTL of
e7e2bf5), from an empty build:
``make final NUM_CORES=12`` ran synthesis (310 s), floorplan (127 s),
placement (1,563 s) and the tree stage (1,300 s), then global routing
(grt-6, 1,866 s) with the repair margins that 7d53038 put in
``flow/route.mk`` and ``flow/post_global_route.tcl``. The stage times are
about half of the earlier runs' on the present machine. The tree stage gave the
same tree, port taps and leaves as cts-5, so the difference is
``flow/chain_ends.tcl`` alone.

Tree stage
----------

========================================== ==================================
Figure                                     cts-6 (cts-5)
========================================== ==================================
Register branch (regs_branch)              5 of 7 delay buffers out (5)
Port registers at FF (port_clock)          221.6 to 257.1 ps, mean 239.3 ps,
                                           target 247.5 ps (the same)
Leaves (clock_leaves)                      53 moved, 119 BUFx12f (the same)
Scan restitch                              1,818 late hops before, 0 after
                                           (the same)
Chain ends (chain_ends)                    32 chain-end flops: 6 onto port
                                           buffers, 6 on buffers of their
                                           own, 19 behind gates left (not
                                           run)
Setup endpoints below the 50 ps margin     1,050 (1,051)
Hold endpoints below the 15 ps margin      28,003; 199 hold buffers, then
                                           RSZ-0064 (27,989; 198)
After repair (placement parasitics)        setup +49.1 ps; hold -35.8 ps
                                           (+47.4; -28.6)
Port registers, own check (``make clocks``) input registers 428.1 to
                                           498.2 ps, mean 463.4; output
                                           registers 419.3 to 495.5 ps,
                                           mean 464.1
========================================== ==================================

The hold miss that the tree's repair leaves is a scan hop into a chain end
that chain_ends moved: ``u_predictor/u_transpose/block_count[4]``, the last
flop of chain 12, now on ``port_clknet_1`` (clock at FF 273.9 ps), takes SI
from ``read_word[1]``, clocked at 177.3 ps. One HB4 hold buffer went in and
the repair stopped there (RSZ-0064), at -35.8 ps.

Global route (grt-6)
--------------------

The repair after global routing now has a setup margin of 5 ps, a hold
margin of 15 ps (5 before) and a slew and capacitance margin of 10%, for
the steps from global-route to extracted parasitics that final-2 showed.

========================================== ==================================
Figure                                     grt-6 (grt-5)
========================================== ==================================
Overflow                                   none (none)
Global-route wire                          1,239,461 um (1,236,311)
Capacity used, M2 / M3 / M4                50.4% / 37.7% / 43.6%
                                           (50.3 / 37.6 / 43.7)
Before repair                              setup -67.9 ps (TNS -0.85 ns),
                                           hold -52.8 ps (-31.3, -0.54 ns,
                                           -36.9)
Slew and capacitance repair                126 slew misses, 1 capacitance;
                                           73 buffers, 89 resized (52
                                           buffers)
Setup repair                               8 of 40 endpoints, 24 resized,
                                           +5.7 ps at its end
Hold repair                                1,028 endpoints, 212 hold
                                           buffers, +15.0 ps at its end (119)
After repair and the incremental route     setup +4.8 ps, TNS 0; hold
                                           +5.0 ps (+2.5; +5.1)
========================================== ==================================

The hold repair met its 15 ps margin, and the report after the
legalization, the incremental route and the antenna repair read +5.0 ps.
The endpoint that lost the 10 ps was not read.
