final-14: the restart rule as a functional ECO with a proven patch
===================================================================

final-14 takes the RTL at e00baf4 (the tile takes no picture start on
either link after a reset until it has compared the picture numbers) into
final-12's routed database (RTL of 95aa625) again, with the patch proven
and the reset tree's root left as it was routed. ``make eco-func
NUM_CORES=14 ECO_FUNC_EDGES=1`` ran at c1a606f (the ``eco-func`` stage,
8,983 s); the ``eco-func-swap`` stage (1,116 s) was added after its route
and ran with the same command and the stage lines that 009feb9 (the
commit that adds this record) commits, which skipped the finished ``eco-func`` stage (after
``5_2_route.odb`` was copied to ``5_2_route_eco_func.odb`` by hand, the
copy that the stage now makes itself). ``make eco-func-signoff
NUM_CORES=14`` signed the result off with ``signoff/gandera_ipr_eco.toml``.

The patch
---------

``flow/eco_func_patch.py`` proposes by random simulation as before (16,384
values of every register output and input port) and now has ABC prove what
it keeps: both netlists are built into one and-inverter graph, with the
registers paired by name, and ``yosys-abc`` (strash, dc2, fraig) must prove
each sink that agrees on the random values equal to its old function and
each old net that the patch reuses equal to the new net it stands for. On
this pair of netlists (40 s in all):

* 38,574 of the 38,576 sinks that agree on the random values are proven;
  ``u_cmd_decoder/state[0]`` and ``u_residual_path/from_gather`` are not,
  and change;
* 190 of 192 reused nets are proven in the first round and the two
  candidates that replace the rejected ones in the next two rounds are not
  (``u_cmd_decoder/_0940_`` and the three ``u_res_buf[*]/_129_``, among
  them the source of ``read_in_flight``); the patch is rebuilt without
  them;
* 72 sinks change (70 on final-13), with 301 new cells (297), and the same
  five registers are removed.

These are the three registers on which final-13 failed ``equiv``.
``make eco-prove-test`` and ``make eco-prove-bad`` (in CI) hold the prover
to pairs that random values cannot tell apart.

The reset tree
--------------

final-13 lost 160.69 ps of setup because 30 new cells read
``rst_decoder_n``, the root of the unit resets' buffer tree, whose routed
wire then reached 54 pins over 210 um. ``flow/eco_func.tcl`` now moves a
new read of a tree's root to the net of that tree with an old pin nearest
the new cell (39 pins: 22 to ``net16720`` and 8 to ``net16721`` of the
reset tree, the rest to buffered decoder and residual-path nets), upsizes a
tree buffer whose loads grow by more than a fifth (``place16721`` BUFx3 to
BUFx6f for 29 + 22 loads, ``place16722`` BUFx5 to BUFx8 for 27 + 8), and
puts more than four new pins on a net that a logic cell drives behind a
BUFx4 (three such buffers on decoder nets). ``rst_decoder_n`` keeps its 24
routed loads. New cells are placed at the centre of the old cells they
meet, without nets of more than 12 pins where others anchor them. After
the patch and the hold repair (five buffers) the session read setup
+10.58 ps and hold +9.06 ps, with routed parasitics on the old nets and pin
loads on the new; 558 nets were routed again.

Routing
-------

With ``flow/drt_edges.tcl`` the wires of 27,368 nets were removed first
(and those of ``net17104``, whose scan enable pin stopped two earlier
routes). The router took 2 h 3 min at 14 threads (47.8 GB peak): 41,701,
2,908, 1,728, 37, 5, 5 and 0 markers in rounds 0 to 6, no antenna
violation.

The flow's final report on that result read setup -3.10 ps at SS (one
endpoint), on final-12's own worst path: ``rst_recon_n`` through ``_04_``
and ``u_tu_sequencer/place16724`` to ``u_line_buf[2]/read_issued``, with
no ECO cell on it. Seven pins were over the 320 ps slew limit: the four new
cells that read ``_00_`` (397 ps) and the three pins of that net itself
(368 ps).

``_00_`` is the inverted reset, the QN output of the ``rst_recon_n``
register beside ``_04_`` at (135, 55). Four new decoder cells near (118,
187) read it as a logic value, which no tree serves, so an ``SDFHx1``
drives a wire of some 130 um to them. The slower edge at ``_04_``'s input
also slows the root of the reset tree, which is why final-12's worst path
lost 13.7 ps.

The swap stage
--------------

``make eco-func`` now ends with the ``eco-func-swap`` stage: parasitics of
the routed result (``flow/eco_extract.tcl``), then ``flow/eco_swap.tcl``
with ``ECO_FUNC_SWAP_MARGIN`` (10 ps), which makes the cells of paths
within the margin SLVT and needs no new routing, then fill, final report
and GDS. 24 cells on the four paths within 10 ps became SLVT, among them the
``rst_recon_n`` register itself. The final report then read setup +13.27
ps at SS and no setup or hold violation; ``_00_``'s own pins came under
the limit (316 ps), and the four new cells' pins stayed over it (347 to
351 ps).

Sign-off
--------

``make eco-func-signoff NUM_CORES=14`` (50 min for the sign-off run):
``SIGNOFF FAIL gandera_ipr_eco (not signed off): 24 passed; failed: equiv,
slack, clocks, electrical; open: goals``.

* ``equiv``: 17,608 of 17,608 registers' next states, 388 outputs and
  1,195 macro inputs proved equal to the head's synthesis. The item fails
  only on the pending row of final-13's three registers, which found
  nothing to fail; the row is removed.
* ``slack``: every item passes: setup +13.27 ps at SS in func
  (``u_cmd_decoder/g_desc[1].rp_size_entry[0]`` to a DPCM sum), hold
  +15.44 ps at SS, +14.95 ps at TT and +9.47 ps at FF, shift setup
  +2,556 ps. It fails only on the pending row of final-13's setup miss,
  which is removed.
* ``electrical``: slew at SS in both modes, four pins over 320 ps
  (``eco_func_94/A`` 350.7 ps, ``eco_func_95/C`` 349.2 ps, then
  ``eco_func_113/A`` and ``eco_func_104/B``), the readers of ``_00_``
  above; capacitance and port buffers pass.
* ``clocks``: clock slew at TT, 65.9 ps at
  ``u_predictor/fill_tu[17]$_DFFE_PP_/CLK``, five pins over 60 ps (59.5 ps
  on final-12). The leaf net ``clknet_4_11_0_u_predictor/desc_clk`` was
  among the 27,368 nets whose wires ``flow/drt_edges.tcl`` removed, and its
  new wire takes another path (its DEF routes differ from final-12's); its
  driver became SLVT in final-12's clock swap, so no swap is left.
  Port-register skew passes: 43.2 ps at SS against 47.05.
* Every other check passes: lock, design, bench (15 runs), coverage,
  mutants, gatesim (24 runs), rtl (199 of 17,940 registers' next states on
  random cycles, the rest proved), frozen (pins, pin order and outline
  equal to final-12's), macros, grid, placement, structure, size
  (120,820 cells against at most 144,000), crossings, parasitics,
  corners, power (85.06 mW at TT), ir (1.054% on VDD, 1.113% on VSS),
  drc, lvs and routing (no marker). The goals stay open (385 and 33
  cycles).

A second run with the pending rows updated (the two stale rows removed,
the slew and clock-slew items listed), ``signoff run
signoff/gandera_ipr_eco.toml --only equiv,slack,electrical,clocks,goals``,
with ``--out`` a folder of its own, read ``SIGNOFF PARTIAL gandera_ipr_eco
(not signed off): 2 passed; open: clocks, electrical, goals``: equiv and
slack pass, and the slew and clock-slew items stand open under their rows.

Our own checks on the final database (``make -k cells xcheck scan clocks``
with the ECO's database, since ``make eco-func-signoff`` stopped its own
list at the floorplan check): the floorplan check fails ``scan_chains``
(16 chains of 1,096 to 1,101 flops: chain 5 lost the five removed
registers) and passes the rest; the scan shift flushes all 16 chains and
fails only its balance rule; the cell count (143,226 placed, 15.7% SLVT),
xcheck and the clock report (94.5% of 17,608 flops gated) pass.

What was not run here: an ECO for ``_00_``'s readers, the clock slew and
the scan balance (each needs routing, two hours or more here); final-15
(``runs/final-15.rst``) mends all three on this route.

============================ ====================== ======================
Figure                       final-12 (RTL 95aa625) final-14 (head RTL)
============================ ====================== ======================
Setup at SS                  +10.6 ps (sign-off)    +13.27 ps (sign-off)
Hold                         +15.8 ps at SS, +7.1   +15.4 ps at SS, +9.5
                             ps at FF (sign-off)    ps at FF (sign-off)
Slew at SS (data)            307.6 ps worst         350.7 ps at eco_func_94/A, 4 pins over 320
Clock slew at TT             59.5 ps                65.9 ps at fill_tu[17], 5 pins over 60
Cells added, swept, removed                         301, 412, 5 registers
Nets routed again                                   558 (27,368 with edges)
Detailed-route markers       0                      0
============================ ====================== ======================

The layout picture is ``runs/images/final-14.png`` (M3 to M7 of
``6_final.odb`` in ``build/eco_func``).
