final-3 and final-4: the routed database on cts-6, and the swap ECO
===================================================================

Both runs are on the tree stage of cts-6 and global routing of grt-6
(``runs/cts-6.rst``), from an empty build of commit 7d53038. The first
round of detailed routing (``drt1``) took 1,708 s on 12 threads (pin access
about 6 minutes, round 0 25 minutes, 35,765 markers at its end, peak
45.9 GB). A run of every round beforehand was killed for memory 10 minutes
into round 1 (49.0 GB on this 47 GB machine), so the flow's step stops after
round 0 again. ``make final`` then took 485 s, and its own report read setup
-5.83 ps at SS (one endpoint).

final-3 is that database as it is. final-4 adds the ECO stage of
``flow/eco_swap.tcl`` on the same routing: 19 cells on the two paths within
5 ps of setup and the drivers of 12 nets whose slew came within 5% of the
320 ps limit became SLVT, with no cell added or moved and no wire changed.
Its own timing on the extracted routing went from -5.83 ps to +10.32 ps
setup, with hold unchanged at +3.80 ps (the worst over both corners). The
swaps first ran through repair_timing's vt_swap and replace_cell, which
crashed in the global router's callback (``grt::addDirtyNet`` from
``dbInst::swapMaster``), so the script swaps through odb in a session
without the flow's loader. For final-4 the ECO, fill and final steps ran
through the flow's own targets rather than the top Makefile, because the
bench change merged before the sign-off run (``+test=handover``) altered
``design.json``, which the synthesis stamp covers; a clean ``make final``
runs the same steps.

Sign-off of final-3
-------------------

``signoff run signoff/gandera_ipr.toml -j 12 --record`` at commit 7ce9d66,
about 32 minutes: **SIGNOFF OPEN**, 20 passed, every failure under its
pending row.

============ ===============================================================
Check        final-3 (final-2)
============ ===============================================================
slack        setup at SS -5.8 ps on one endpoint,
             ``u_ref_fill/chunk_step[0]`` to ``previous[20]`` (-3.4 ps on 2);
             hold passes at every corner, worst +4.3 ps (-7.8 ps at FF on 4)
clocks       port-register skew SS 108.4 ps, 58 of 971 over (121.1 ps, 388);
             TT 80.0 ps, 11 over; FF 64.8 ps, 7 over; the worst a gated port
             register, ``g_plane[0].u_ref_regfile/g_entry[1].value[4]``, late
             at 533.9 ps against the mean of 425.5 ps; clock slew at TT
             119.6 ps on 48 pins (179.7 ps on 157), the worst
             ``u_res_buf[2]/rdata[35]``
electrical   5 pins over 320 ps at SS, worst 324.6 ps (16, 345 ps); 23 at FF,
             worst 328.7 ps on ``u_neighbour_store`` loads of a BUFx10
             (5, 323 ps)
routing      20,302 router markers (M2 end-of-line keep-outs 10,617, M3
             spacing 1,427, M2 shorts 1,403); no open
drc          763 markers beyond a stock block's classes (788), 65,157 in
             stock classes
lvs          1,420 shorts, no open
rtl          1,182 of 17,689 registers differ (the same)
goals        32x32 interval 409, dependent 4x4 36 cycles (the same)
passed       lock, design, bench, coverage, mutants (30 of 30, 19 of 20),
             gatesim, size, equiv, structure, crossings, placement, macros,
             grid, power (81.43 mW), ir (1.015% on VDD, 0.999% on VSS),
             corners, parasitics, sdc, constrained, exceptions
============ ===============================================================

Figures from the run: 138,189 placed cells, cell area 18,689.1 um2, die
57,107.5 um2, 993,702 um of wire and 1,457,039 vias. Our own checks on this
database (``make check cells xcheck scan clocks``) passed: utilization
52.8%, SLVT 13.9% of cells, 16 chains of 1,084 flops shifted. ``make
handoff`` wrote the views from it (136 s).

What changed against final-2
----------------------------

* Hold now passes at every corner. The global-route repair's hold margin of
  15 ps (5 before) left +5.0 ps by the flow's estimate and +4.3 ps at
  sign-off.
* The port-register skew failures fell from 388 registers to 58, and the
  clock slew failures from 157 pins to 48, with the leaves, port taps and
  chain ends of the tree stage. The registers still over are gated port
  registers, which port_clock.tcl leaves on their gates' trees (358 of
  them), and they now run late against a mean that the ungated registers
  set.
* The slew misses are within 3% of the limit after the 10% margin at
  global routing. The FF misses are loads of BUFx10 drivers that are SLVT
  already, so the swap ECO cannot mend them.

Sign-off of final-4
-------------------

The same command on final-4 was stopped after 54 minutes, with every check
but routing judged (the router check on the same routing as final-3 was
still going through its tiles), so it has no verdict. Setup and hold pass at
every corner, so the slack check failed only on its pending row from
final-3, and the slew misses at SS are gone; at FF 17 pins stay over (worst
326.2 ps, the same BUFx10 loads). But the GDS check inside both lvs and drc
found 24 wires, vias or pins of the database missing from the GDS, all on M2
at LVT SDFHx1 flops that the ECO did not touch (for example
``g_plane[0].g_lane[2].u_pred_lane/d_q[2]`` at 63.834, 6.525 um), and DRC
read 469 M2 and 2,667 M3 corner-spacing markers against 6 and 6 on final-3.
The cause was not traced. Since the default flow must give a sound GDS,
``ECO=0`` stays the default and the swap ECO is opt-in (``ECO=swap``); the
figures of the README come from final-3, and ``runs/signoff.csv`` holds
final-3's record.

============ ===============================================================
Check        final-4 (final-3)
============ ===============================================================
slack        passes (setup -5.8 ps)
electrical   SS passes (5 pins); FF 17 pins, worst 326.2 ps (23, 328.7 ps)
lvs          24 database shapes missing from the GDS (none); 1,367 shorts
             (1,420)
drc          the same 24 missing shapes; M2.S.6 469 and M3.S.6 2,667
             markers (6 and 6)
============ ===============================================================
