final-12: the mended RTL's routed database through the fix ECO with clock edits
================================================================================

final-12 takes grt-10's routed database (``runs/grt-10.rst``, RTL of
95aa625, every detailed-route round clean) in the same build through the fix
ECO, the flow's default, with the clock edits that final-11's sign-off
called for (``flow/eco_clock.tcl``, commit c5bce34):
``make final NUM_CORES=14``, then ``make signoff NUM_CORES=14``. That
sign-off failed on clock slew at TT alone, so a swap step after the ECO's
route (``flow/eco_clock_swap.tcl``, commit fa2b8f7) ran on the routed
result, followed by fill, the final report, the GDS and ``make signoff
NUM_CORES=14`` again.

Dry runs
--------

``ECO_FIX_DRY=1`` stops the fix ECO before routing. Four dry runs on the
swapped database set the clock edits (timing with the routed parasitics on
the old nets and pin loads on the new ones):

============================================ ============ ============
Port-register edit                           Setup after  Earliest port
                                             the edits    register (mean)
============================================ ============ ============
BUFx12f in front of the port gate's branch   -6.82 ps     408.3 ps (438.7)
BUFx4 in front of leaves over 45 ps early    -0.87 ps     not read
BUFx4 in front of leaves over 47 ps early    +12.01 ps    390.5 ps (438.5)
Leaf's own master, up to three rounds        +12.01 ps    392.0 ps (438.6)
============================================ ============ ============

The whole branch cost the path from ``u_residual_path/port_data[181]`` to
a DPCM sum 25 ps of setup; the leaf edit leaves that leaf alone. A BUFx4
took load off the parent net, so its other leaves came about 1 ps earlier
and a round more found one early; the leaf's own master keeps the parent's
load. This session's arrivals read about 7% above sign-off's (final-11:
383.0 ps here for 357.8 ps there, a mean of 438.4 for 409.6).

The fix ECO
-----------

On the database after the SLVT swaps (the same 11 setup and 6 slew swaps
as final-11), ``flow/eco_fix.tcl`` made these edits:

* clock leaves: ``clkbuf_4_14_0_u_predictor/desc_clk`` moved 89.5 um to the
  12 ``u_predictor/fill_tu`` registers that it clocks (92.7 ps of slew at
  SS before), and two ``u_res_buf[2]`` capture leaves about 32 um; the leaf
  of ``u_res_buf[1]``'s capture gate (103.9 ps at its clock pin, 11.2 um
  from its sinks) was left;
* port registers: 10 buffers in front of leaves of ``u_residual_path``'s
  port gate in three rounds, the earliest port register from 383.0 to
  392.0 ps against a mean of 438.6 ps;
* 22 delay cells at hold endpoints under 10 ps (most of them the delayed
  residual port registers), two split loads on ``u_neighbour_store``
  buffers and one repeater on the hold cell in front of ``input329``;
  ``scan_in[1]`` got its delay cell in front of its flop, so no input
  buffer was needed;
* ``net17500`` routed again (``ECO_REROUTE_NETS``).

That is 42 cells more and 68 nets to route. ``flow/drt_edges.tcl`` then
removed the wires of 29,620 nets, and the detailed router took 1 h 54 min
at 14 threads (47.8 GB peak): 44,244, 4,164, 2,900, 57, 13, 13 and 0
markers in rounds 0 to 6, with no antenna violation. The ECO stage took
7,545 s and the final stage 695 s; the flow's final report read setup
+10.58 ps and TNS 0.

First sign-off
--------------

``make signoff NUM_CORES=14`` (``--record``, all checks):
``SIGNOFF FAIL gandera_ipr (not signed off): 26 passed; failed: clocks;
open: goals``. Setup +10.6 ps at SS, hold +15.8 ps at SS, +13.9 at TT,
+7.1 at FF; port-register skew 44.0 ps at SS (limit 47.05); electrical,
routing (no marker), drc, lvs, rtl, equiv, gatesim, coverage and mutants
pass. Clocks failed on five ``u_predictor/fill_tu`` clock pins at
60.655 ps at TT against 60, behind ``clkbuf_4_11_0_u_predictor/desc_clk``,
a leaf that no edit touched (60.2 ps on final-11).

The clock swap
--------------

``flow/eco_clock_swap.tcl`` read the fix ECO's routed database with its
own extraction and made SLVT the drivers of the 12 register clock pins
over 57 ps at the slow corner: four leaf buffers. The worst pin went from
65.2 to 62.9 ps at SS; setup +10.58 ps and hold +5.03 ps in that session
did not move. The extraction and swap took 187 s, fill and the ECO stage's
tail and the final stage 785 s more. The stamps of the ECO and final
stages were written from their inputs after these steps, which ran
outside ``make``, so that ``make signoff`` took them as built.

Second sign-off
---------------

``make signoff NUM_CORES=14`` (``--record``, all checks, 1,818 s for the
sign-off command): ``SIGNOFF OPEN gandera_ipr (not signed off): 27 passed;
open: goals``. Every check passes; only the specification's two throughput
goals stay open (374 and 33 cycles against 256 and 14).

============================ ================================================
Check                        final-12
============================ ================================================
slack                        pass: setup +10.6 ps at SS, +234.7 at TT,
                             +283.1 at FF; hold +15.8 ps at SS, +13.9 at TT,
                             +7.1 at FF; shift setup +2,553 ps at SS
clocks                       pass: port-register skew 44.0 ps at SS (limit
                             47.05), 30.8 at TT, 25.5 at FF; clock slew at
                             TT 59.5 ps (limit 60, ``u_predictor/fill_tu[17]``)
electrical                   pass: worst slew 307.6 ps at SS, no bare port
routing                      pass: no marker, 0 opens, 0 shorts,
                             1,040,020 um of wire
drc, lvs                     pass
rtl, equiv, gatesim          pass (197 of 17,977 registers' next states on
                             random cycles, 24 gate-level runs)
power, ir                    pass: 85.02 mW at TT on the workload; drop
                             1.054% on VDD, 1.112% on VSS (estimates, on the
                             SRAMs' abstract powers)
coverage, mutants            pass: 1,527 of 1,529 lines, 610 of 612
                             branches; 29 of 30 and 19 of 20
bench, design, structure,    pass
crossings, sdc, constrained,
exceptions, size, placement,
grid, macros, parasitics,
corners
goals                        open: 374 and 33 cycles against 256 and 14
============================ ================================================

``record`` was not applicable to an open verdict; ``--record`` wrote the
run's figures to ``runs/signoff.csv``.

Our own checks in the same ``make signoff`` on ``6_final.odb``: the
floorplan check passes (52.7% of the core in cells and macros, aspect
1.500, pin sides, keep-outs, macro legality, supplies, M2 to M7, 16 chains
of 1,100 and 1,101 flops), 143,334 placed cells without taps and fill with
22,508 SLVT (15.7%), the four-state check passes, the scan shift flushes
all 16 chains, and the clock report gives 94.5% of 17,613 flops behind a
gate, input-register clock arrivals of 413.0 to 482.2 ps and
output-register arrivals of 431.7 to 474.7 ps at SS. ``make handoff``
wrote the views from this database in 353 s.

The layout picture is ``runs/images/final-12.png`` (M3 to M7 of
``6_final.odb``).
