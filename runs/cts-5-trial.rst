cts-5-trial: clock slew at the leaves and the port registers' taps
==================================================================

Scratch trials of the tree stage, not a flow run: the tree builder with the
flow's arguments on the placement of place-3, then ``flow/post_cts.tcl`` up
to its repair (SRAM clocks, register branch, port taps, leaves, restitch,
legalisation), 2 threads each, on the commit after 6276bd5 that adds
``flow/clock_leaves.tcl``. No repair, no routing. Each database was then
timed by a script of our own in OpenSTA with the kit's Liberty of one
corner, the platform's wire RC and M5 for clock wires, and placement
parasitics (the same script on ``4_cts.odb`` of cts-4 gives the
reference). "Port registers" are the ungated registers that
``flow/port_clock.tcl`` moves onto its own buffers (582); their arrival is
given against the mean arrival of all 17,344 registers at that corner.
The gated port registers (358, on the gated trees of the command decoder,
residual path and reconstruction) stayed within -27 and +45 ps of the mean
in every trial and in cts-4.

Why
---

On final-1 (routed; our own timing with the flow's 6_final.spef), 191
clock pins were over 60 ps at TT: 23 port buffers' nets (BUFx4, 60 to
112 ps), one transpose FIFO leaf whose driver stood 106 um from one of its
eleven registers (259 ps), and ten leaves of gated capture, stage and skid
trees (61 to 95 ps routed against 30 to 60 ps estimated at placement). The
ungated port registers sat 11 to 90 ps before the mean at SS (461 of them
over 47.1 ps) and 2 to 52 ps before it at FF.

Results
-------

=============================== ================ ============== ===========
Tree                            Port registers   Port registers Clock pins
                                at SS (ps)       at FF (ps)     over 60 ps
                                                                (SS est.)
=============================== ================ ============== ===========
cts-4 (flow run, e5628f4)       -75.9 to -31.2,  -38.8 to       391
                                336 over 47.1    -17.3, 0 over
A: BUFx12f port buffers, second -81.3 to -42.8,  -46.0 to       1
pass, clock_leaves.tcl, offset  578 over         -14.8, 0 over
30 ps, ports before trim
B: as A without port_clock.tcl  -130.5 to -68.8, -70.1 to       1
(registers on the register      582 over         -29.4, 527
branch)                                          over
C: A with a BUFx4 delay stage   -68.1 to +57.9,  -39.9 to       1
ahead of each port buffer,      543 over         +33.4, 0 over
offset 20 ps
D: C with the register branch   -52.5 to +17.1,  -26.8 to +7.1, 1
trimmed before the port taps,   29 over          0 over
offset 0
E: D with offset 10 ps and      -47.0 to +28.7,  -19.9 to       9
chain_ends.tcl after the        0 over; with the +14.9, 0 over
restitch                        chain ends on
                                port buffers
                                -65.4 to +28.7,
                                4 of 594 over
=============================== ================ ============== ===========

In A, ``flow/clock_leaves.tcl`` moved 53 registers to a nearer leaf of
their own tree (``fifo[210]`` from 107.2 um to 2.2 um from its driver) and
made 119 leaf drivers BUFx12f.

What it decided
---------------

* Every tap of the ungated tree is early against the gated branches, which
  hold 94.9% of the registers, and more so at SS than at FF; trial B shows
  how far. A tap alone cannot bring the port registers to the mean, so
  each port buffer gets a BUFx4 delay stage ahead of it.
* Run after ``flow/port_clock.tcl``, the register branch trim pulled the
  port taps earlier again (C). In D, with the trim first, the ungated
  port registers spread over 70 ps at SS (45 ps on cts-4) but around a
  median of -28.1 ps, with 29 over the limit against 336.
* Routing moved the port registers 8.7 ps earlier at FF against the tree
  stage's estimate on final-1, so the flow takes D with the taps aimed
  10 ps late (``PORT_CLOCK_OFFSET_PS = 10`` in ``flow/cts.mk``), as in E.
* On final-2 sign-off counted 971 port registers: the first and last flop
  of each scan chain as well (the worst at SS was chain 1's last flop on
  the register branch, 121 ps early). ``flow/chain_ends.tcl`` (E) moves
  such ends that hang on the ungated tree onto the nearest port buffer
  within 40 um (6 of 32) or gives them a buffer pair of their own (6); 19
  ends sit behind gates and stay. With it and the 10 ps offset, no
  ungated port register was over the limit at SS and 4 chain ends were,
  against 29 in D; 9 clock pins read over 60 ps against 1 in D, not yet
  read further.
* ``flow/clock_leaves.tcl`` takes the slow-corner estimate from 391 clock
  pins over 60 ps to 1. Routed slews read up to 2.8 times the estimate on
  final-1, so whether the 60 ps limit at TT is met is known only after a
  routed run.
