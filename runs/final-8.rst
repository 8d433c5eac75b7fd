final-8: the head RTL from an empty build towards sign-off
==========================================================

final-8 is ``make signoff NUM_CORES=14`` from an empty build on commit
0e1daf8, whose RTL is that of 01d8b3f (the throughput RTL of
``runs/synth-3.rst`` with the fix for design review row R11) and whose flow
is the one of grt-9 (``runs/grt-9.rst``). The same command had been started
once before on commit b69ee2e, whose flow inputs are the same; that machine
was replaced during detailed routing and its build was lost, so final-8
started again from nothing. Every figure the two attempts share up to the
end of global routing came out the same, since the thread count was the
same (14).

Detailed routing ended with no violation after 3 h 7 min. The swap ECO,
fill, the final report and the GDS followed (6_final.gds at 07:12). The
sign-off run started then was stopped at landing after 17 checks; in the
next session the same database was judged whole by ``make signoff
NUM_CORES=12`` in the same build (every stage's inputs unchanged, so it went
straight to ``signoff run signoff/gandera_ipr.toml -j 12 --record``, our own
checks on the final database and the hand-off views). The result is under
"Sign-off": SIGNOFF FAIL on slack (one hold hop), electrical (slew on three
nets and one unbuffered scan input) and clocks (a pending row with nothing
left under it); 24 checks pass.

Results up to global routing
----------------------------

========================================== ==================================
Figure                                     final-8 (grt-9)
========================================== ==================================
Synthesized cells, area                    130,237, 26,875.5 um2 with the
                                           macros; 16,211 um2 of cells and
                                           10,664 um2 of macros by Liberty
                                           (128,049, 26,658.9)
Core, die                                  293.22 x 195.48 um (57,318.6
                                           um2), die 295.38 x 197.64 um
Floorplan, ideal clocks                    setup +100.9 ps (+93.5)
Detailed placement                         setup -93.4 ps, TNS -115.5 ns,
                                           the worst path from ``scan_en``
                                           to a scan enable pin (-43.4)
Tree stage setup repair                    921 endpoints below 50 ps; 284
                                           resized (220 by Vt), 15 buffers,
                                           3 cloned; +48.1 ps at its end
                                           (769; +50.2)
Tree stage hold repair                     27,521 endpoints below 15 ps;
                                           7,066 hold buffers, -27.4 ps at
                                           its end (28,120; 4,315, -27.7)
Port registers at FF (port_clock)          582 ungated in 73 groups (358
                                           behind gates), 209.0 to 240.6
                                           ps, mean 224.6, target 236.5 ps
                                           (582 in 70 groups)
Scan restitch, chain ends                  17,409 flops in 16 chains of
                                           1,088 and 1,089; 1,132 late hops
                                           before, 14 after (worst 60.6
                                           ps); of 32 chain end flops 6
                                           onto port buffers, 13 on buffers
                                           of their own, 4 behind gates
                                           left (1,372, 17; 8, 9, 6)
Global route                               no overflow, 1,271,096 um; M2 /
                                           M3 / M4 50.1% / 37.7% / 43.4%
                                           (1,255,826 um; 50.9%, 37.6%,
                                           43.7%)
Before the repair after global routing     setup -89.2 ps (TNS -6.03 ns),
                                           hold -34.6 ps (-69.9, -2.20;
                                           -46.1)
Slew and capacitance repair                154 slew misses; 157 buffers in
                                           141 nets, 117 resized (123; 72,
                                           99)
Setup repair                               27 of 136 endpoints; 82
                                           resized (70 by Vt), 3 buffers,
                                           1 removed (21 of 105; 22, 1)
Hold repair                                653 endpoints below 15 ps, 579
                                           hold buffers (517, 198)
After repair                               setup +3.8 ps, TNS 0, hold
                                           +9.9 ps (+5.3, 0, +15.0)
Cells after global route (make cells)      141,888 without taps and fill
                                           (6,675 taps), 15.4% SLVT
                                           (139,774, 15.0%)
Stage times (14 threads)                   synthesis 568 s, floorplan
                                           346 s, placement 2,569 s, tree
                                           1,815 s, global route 2,116 s
========================================== ==================================

The tree stage's hold repair stopped at its buffer bound this time ("unable
to repair all hold violations within margin") with 7,066 buffers, where
grt-9 needed 4,315 on the RTL before the R11 fix. The repair after global
routing then had 653 endpoints left and met hold, but at +9.9 ps, below
its 15 ps margin.

The flow's ``4_cts_final.rpt`` shows -225 ps at ``xbus_out[174]``; it is
written in the middle of the stage, before ``port_clock`` moves the port
registers onto their own taps, and that register is on ``port_clknet_51``
in the stage's database. The stage's last figures are those of its log.

Detailed routing
----------------

``drt1``, every round on 14 threads (``5_2_route.log``):

===== ========== ============
Round Violations Elapsed
===== ========== ============
0     36,776     42 min 52 s
1     3,906      1 h 10 min
2     2,551      38 min 53 s
3     74         18 min 21 s
4     7          2 min 14 s
5     7          0 s
6     0          5 min 7 s
===== ========== ============

The router's own run took 2 h 58 min and the whole step 3 h 7 min, with
pin access; it peaked at 47.8 GB, with up to 4 GB of the swap file in use.
At the end: 1,017,655 um of wire and 1,465,198 vias. final-5 went the same
way (35,765, 4,119, 2,557, 65, 10, 10, 0 in 2 h 26 min on 12 threads).

The swap ECO
------------

``flow/eco_extract.tcl`` and ``flow/eco_swap.tcl`` on the routed database
(their own logs; parasitics of the ECO's own extraction, 142,232 nets):

* before the swaps: setup -3.49 ps (TNS -20.4 ps), ``worst slack min``
  (hold) -14.58 ps;
* one setup round made 49 cells on 24 paths within 5 ps SLVT, and 11 slew
  drivers were made SLVT, with 100 pins left over 95% of the slew limit;
* after: setup +11.03 ps, TNS 0, hold -14.53 ps; 21,845
  SLVT and 126,718 LVT cells.

Its slew report puts the clock pin of the SRAM of
``u_tu_sequencer/u_line_buffer/u_line_buf[2]`` at 448.9 ps at SS against
the 320 ps limit, before and after the swaps, and then ten capture pins of
``u_predictor/g_plane[1].u_ref_regfile`` at about 347 ps (the swaps fix
these). The SRAM clock pin is on the register tree, and no swap reaches it.
The ECO session loads both corners and reads its one SPEF for both, so its
``worst slack min`` of -14.5 ps is a hold miss on the routed database by
the flow's own reading (global route had met hold at +9.9 ps), which
sign-off, one corner at a time, has not judged yet. The flow's final
report (``6_finish.rpt``, written after fill) gives the same figures,
setup +11.03 ps and TNS 0, and names the hold path: a scan hop at the
slow corner from the port register ``u_xbus_pipe/stage1[7]``, clocked
early from ``port_clknet_8`` (361 ps), into the scan input of
``u_predictor/u_transpose/g_bank[0].u_xpose_bank/rdata[11]``, whose clock
comes through the delay buffers of the other branch of the tree. That hop
is live in the shift mode, where sign-off will judge it. The SRAM clock
slew was not traced before landing.

The netlist against the RTL
---------------------------

The sign-off command's ``rtl`` check was run alone on this run's tree-stage
database (``signoff run --only rtl -j 1``, with the project's configuration
copied to a scratch folder and its ``odb`` file pointed at ``4_cts.odb``;
1,142 s). It passes: every one of 54,550 compare points matches the RTL,
197 of them (sums in the plane 0 lane 0 predictor and others) over 20,000
random cycles where the proof is incomplete and the rest by proof, compared
with ``scan_en`` at 0 and without the scan outputs. Its only failure was
the pending row ``gandera_ipr:rtl`` with nothing left under it, and that
row is removed. On final-5 and final-7 the check failed with 1,182 of
17,689 registers. The cells that the tree and the repairs add after this
database do not change the logic, but the check has not run on a final
database of this netlist.

Own checks on the global-route database
---------------------------------------

``make check cells clocks xcheck NUM_CORES=1`` with each database variable
pointed at a copy of ``5_1_grt.odb``:

* ``check``: utilization 52.3%, core 293.22 x 195.48 um at an east-west
  side 1.500 times the north-south side, keep-outs, pin sides, macro
  orientation and legality, 16 chains of 1,088 and 1,089 flops (all
  17,409 scan flops chained) and layers pass. ``supplies`` fails with
  30,256 supply pins unconnected: the cells that the tree and the repairs
  add get their supply connections only in the flow's final report step
  (``global_connect`` in ``final_report.tcl``), so this item counts on the
  placement and the final database, not here.
* ``cells``: 141,888 cells without taps and fill, 15.4% SLVT: passes.
* ``clocks``: 94.5% of 17,409 flops behind a gate (961 ungated, 576 of
  them in ``u_xbus_pipe``); input registers clocked at 397.9 to 457.2 ps,
  output registers at 410.0 to 441.8 ps (placement-stage parasitics at
  SS): passes.
* ``xcheck``: no control output unknown after reset (RTL): passes.

The scan shift simulation was not run, since it would have run beside the
detailed router, which held 44 GB of the machine's 47.

The picture ``runs/images/final-8.png`` is the routed database before the
ECO, M3 to M7 (``scripts/layout_image.tcl`` with ``LAYOUT_ROUTED=1``, run
with ``QT_QPA_PLATFORM=offscreen``).

Sign-off
--------

``make signoff NUM_CORES=12`` at commit 9f9adb1 (the project's pending file
of that commit), on the final database above. The sign-off run took 3,453 s
and ended ``SIGNOFF FAIL gandera_ipr (not signed off): 24 passed; failed:
slack, clocks, electrical; open: goals``. Its figures are in
``runs/signoff.csv``.

============ ===============================================================
Check        final-8
============ ===============================================================
slack        setup passes in both modes at every corner (+11.0 ps at SS,
             ``u_residual_path/stage1_carry[2][55]`` to ``rsd_data[97]``);
             hold fails on one endpoint of 36,234, the scan hop from
             ``u_xbus_pipe/stage1[7]`` to the scan input of
             ``u_predictor/u_transpose/g_bank[0].u_xpose_bank/rdata[11]``:
             -14.5 ps at SS, -4.6 ps at TT, -2.9 ps at FF, in func and in
             shift (30 of 36 items pass)
electrical   fails: slew over 320 ps on 32 pins at SS, 33 at TT and 71 at
             FF, in both modes. At SS and TT they are inputs of
             ``u_predictor/g_plane[1].u_ref_regfile`` (the worst
             ``_11927_/A``, 339.8 ps at SS, 369.5 ps at FF); at FF 32 inputs
             of ``u_tu_sequencer/u_neighbour_store`` join them (up to
             331.2 ps). And ``scan_in[14]`` meets logic with no buffer
             between (6 of 13 items pass; capacitance passes, at most
             18.3 of 23.0 fF)
clocks       every measured item passes: port-register skew 46.9 ps at SS
             against 47.05 (0 of 963 over; 33.3 ps at TT, 26.0 ps at FF),
             clock slew at TT 54.5 ps against 60 (0 of 17,409 pins over).
             It fails only because the pending row ``gandera_ipr:clocks``
             has nothing left under it; the row is removed
goals        open under its two pending rows (307 and 33 cycles)
passed       lock, size (120,410 cells by sign-off's count, buffers and
             ties aside, at most 144,000), placement, design, structure,
             bench (15 items), grid, equiv, coverage, crossings, mutants (the
             same two survivors), lvs, macros, parasitics, corners, gatesim
             (24 runs, synthesized and final netlists), power (83.86 mW at TT
             on the workload), drc (no marker beyond the stock classes, 120
             of 600 windows), rtl (199 of 54,550 compare points on 20,000
             random cycles, the rest proved), ir (1.060% on VDD, 1.023% on
             VSS), exceptions, constrained, sdc, routing (no violation,
             short or open; no net above M7)
n/a          rebuilt, frozen, antenna (the kit has no antenna rules),
             levels, faults, record (18 figures written)
============ ===============================================================

The slew misses are inputs that the swap ECO's report listed at about
347 ps; its 11 slew swaps did not bring them under, since their drivers
were SLVT BUFx10 and INVx11 cells already. The ECO of the next run
(final-9) reads the nets: each has 49 to 113 loads, and the slew grows
along the wire, not at the driver (``net15249`` has 83 loads over 32 x 7
um; at SS its BUFx10 switches with 41 ps at its output, and the far loads
see 340 ps). The unbuffered ``scan_in[14]`` drives the scan input of
``u_tu_sequencer/u_line_buffer/u_line_buf[2]/read_issued`` over 43 fF of
wire; which step of the scan stitching left the port on the chain's
first flop without its buffer was not traced.

The clock pin of ``u_line_buf[2]``'s SRAM, which the ECO session's own
report puts at 442.7 ps of slew (``sram_clkbuf_8``, a BUFx8 beside the
tree, drives 131 um of wire to it), is not judged by sign-off's clocks check
(its slew item counts the 17,409 register clock pins) nor by its
electrical slew item; it is noted here and not repaired.

Own checks on the final database
--------------------------------

Run by the same ``make signoff`` on ``6_final.odb``:

* ``check``: every item passes, supplies included (0 supply pins
  unconnected): utilization 52.3%, core 293.22 x 195.48 um at 1.500, 975
  ports on their sides, 16 chains of 1,088 and 1,089 flops with all 17,409
  scan flops chained, signals on M2 to M7.
* ``cells``: 141,888 cells without taps and fill, 21,845 SLVT (15.4%):
  passes.
* ``xcheck``: passes.
* ``scan``: the shift simulation flushes every one of the 16 chains of the
  final netlist as traced (chain 0 inverted, 1,088 to 1,089 flops, all
  17,409 scan flops on a chain): passes, 67 s.
* ``clocks``: 94.5% of 17,409 flops behind a gate; input registers clocked
  at 397.9 to 457.2 ps, output registers at 410.1 to 441.9 ps (the
  script's own parasitics at SS): passes.

The hand-off views were written (``make handoff``, 329 s).

Again at 954ac25
----------------

With the project at commit 954ac25 (the swap ECO's procedures moved into
``flow/eco_common.tcl``, the ``ECO=fix`` stage added but not the default,
and the pending row ``gandera_ipr:clocks`` removed), ``make signoff
NUM_CORES=14`` in the same build redid the ECO stage (291 s: the same 49
setup and 11 slew swaps, 21,845 SLVT cells) and the final stage (1,131 s).
The final netlist and DEF came out the same as before, byte for byte but
for the DEF's header. The sign-off run (2,985 s, ``-j 14``) said
``SIGNOFF FAIL gandera_ipr (not signed off): 25 passed; failed: slack,
electrical; open: goals``, with the figures above: clocks now passes (10
of 10 items), slack and electrical fail as listed, and ``runs/signoff.csv``
did not change. Our own checks passed again (check, cells, xcheck, scan,
clocks), and the hand-off views were written.

Stage times
-----------

On this machine the whole ``make signoff`` from an empty build takes about
eight hours: synthesis to global route 1 h 53 min, detailed routing
3 h 7 min, the swap ECO and fill 4 min, final report and GDS 16 min, the
sign-off run 58 min, own checks and hand-off about 12 min.
