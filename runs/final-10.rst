final-10: the fix ECO on final-8's routed database, routed to the end
=======================================================================

final-10 is final-9 again (``runs/final-9.rst``) with one change in
``flow/eco_fix.tcl`` (commit 46605a1): before its detailed route the stage
sources ``flow/drt_edges.tcl``, which removes the wires of every net that
reaches a pin across a router worker's edge on the side without the pin's
access point. In a copy of final-8's build (every stage before the ECO
with its inputs unchanged, RTL of 01d8b3f), ``make eco ECO=fix
NUM_CORES=14`` ran the ECO stage, and ``make signoff ECO=fix
NUM_CORES=14`` followed it: fill, the final report, the GDS, the sign-off
run, our own checks and the hand-off views.

The ECO stage
-------------

Extraction and swaps were those of final-8 (49 cells on 24 paths and 11
slew drivers made SLVT, 21,845 SLVT). The edits were those of final-9: 18
``HB2xp67_ASAP7_75t_L`` delay cells at the hold endpoints within 10 ps
(the scan hop of final-8 at -14.53 ps among them), four nets split for
slew (``net15249`` of the plane 1 reference file, ``_08176_`` and
``net13998`` of the neighbour store, ``net17405`` of the transpose), and a
``BUFx2`` in front of the flop that ``scan_in[14]`` meets: 23 cells, 46
nets. Timing before routing, with the routed parasitics on the old nets,
read setup +11.03 ps and hold -17.83 ps (the ``scan_in[14]`` artefact that
``runs/final-9.rst`` explains).

``flow/drt_edges.tcl`` removed the wires of 29,350 nets (of about
142,000). The router then ran every round with them to route again; the
first three rounds are incremental (the nets that kept their wires stay
as they are), so round 0 routed those nets against fixed wiring:

===== ========== ============ ==========
Round Violations Elapsed      Peak memory
===== ========== ============ ==========
0     42,674     51 min 48 s  47.8 GB
1     3,996      61 min 53 s
2     2,787      37 min 30 s
3     54         24 min 19 s
4     19         5 min 59 s
5     13         41 s
6     0          9 min 35 s
===== ========== ============ ==========

The router took 3 h 11 min 51 s in all, with 8 min of pin access before
it; the whole ECO stage (extraction, swaps, edits and route) 12,830 s. Up
to 14 GB of the swap file was in use in rounds 1 and 2. The router stopped
at no pin this time. Wire length 1,017,462 um, 1,459,391 vias.

So the fix ECO works on this design, but it is not small: with the wires
of a fifth of the nets taken off, its route costs as much as the flow's own
detailed route of final-8 (3 h 7 min).

The final report
----------------

The flow's final report (``6_finish.rpt``, one SPEF for both corners)
reads setup +10.06 ps, TNS 0, no hold violation, no slew violation (the
tightest slew slack 9.7 ps) and a design area of 30,203 um2 at 53%.

Sign-off
--------

``signoff run signoff/gandera_ipr.toml -j 14 --record`` (2,963 s for the
last check) ended::

   SIGNOFF OPEN gandera_ipr (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check passes; only the two throughput goals stay open under their
pending rows (307 and 33 cycles against 256 and 14). Against final-8:

============================ ================================ ==============================
Item                         final-10                         final-8
============================ ================================ ==============================
Setup, func at SS            +10.06 ps                        +11.0 ps
Hold, worst corner           +7.5 ps at FF (+11.0 SS,         -14.5 ps at SS (one scan hop)
                             +11.4 TT)
Shift mode                   setup +2,541 ps, hold as func    hold fails on the same hop
Slew                         0 pins over; worst 310.3 ps at   32, 33, 71 pins over
                             SS (input346/A), 296.4 ps at FF
Port buffers                 0 ports meet logic unbuffered    scan_in[14] unbuffered
Port-register skew at SS     46.8 ps (limit 47.05)            46.9 ps
Clock slew at TT             56.0 ps (limit 60)               54.5 ps
Routing, DRC, LVS            pass (0 opens, 0 shorts)         pass
Power at TT, func            83.85 mW                         83.86 mW
Static IR drop               1.060% VDD, 1.023% VSS           the same
rtl, equiv, gatesim          pass (24 gate-level runs)        pass
============================ ================================ ==============================

``record`` wrote its 18 figures to ``runs/signoff.csv``.

Port-register skew passes with 0.25 ps to spare, as it did on final-8
(0.15 ps): the margin is thin and a change of the tree stage can break it.

Not done here: a ``make signoff`` from a clean checkout with ``ECO=fix``
the default. final-10 took final-8's build up to the routed database (run
at ``ECO=swap``, commit 0e1daf8) and ran the ECO stage and everything after
it in that build; every earlier stage's inputs were unchanged, so a clean
run at 14 threads should reach the same routed database, but that was not
run (about 11 h on this machine now: 8 h to the swap ECO and 3 h 34 min of
fix ECO).

Own checks on the final database
--------------------------------

``make check cells xcheck scan clocks`` in the same ``make signoff``, each
on ``6_final.odb`` except the four-state reset check, which is given no
netlist and runs on the RTL: the floorplan check passes (52.4% of the core in cells
and macros, aspect 1.500, pin sides, keep-outs, macro legality, supplies,
M2 to M7), 141,911 placed cells without taps and fill with 21,849 SLVT
(15.4%), the four-state reset check passes on the RTL, the scan shift flushes all 16
chains (1,088 and 1,089 flops), and the clock report gives 94.5% of 17,409
flops behind a gate, input-register clock arrivals of 397.9 to 457.2 ps
and output-register arrivals of 410.1 to 441.9 ps at SS.

The layout picture is ``runs/images/final-10.png`` (M3 to M7 of
``6_final.odb``, ``scripts/layout_image.tcl``).

The hand-off views (``make handoff``, 264 s) were written after them, and
``make signoff`` ended with exit status 0.
