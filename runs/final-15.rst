final-15: the functional ECO's result mended: inverted reset, clock leaf and scan balance
=========================================================================================

final-15 starts from final-14's routed database (the RTL at e00baf4 as a
functional ECO on final-12, ``runs/final-14.rst``), before its swap stage,
and mends the three misses that final-14's sign-off and our own checks
found. ``make eco-func NUM_CORES=14`` ran at 2607838: the ``eco-func``
stage found its inputs unchanged and was skipped, the new
``eco-func-mend`` stage (``flow/eco_mend.tcl``, 8,321 s) made the edits and
routed them, and the ``eco-func-swap`` stage (1,072 s) followed on its
result. ``make eco-func-signoff NUM_CORES=14`` signed it off.

The edits
---------

``flow/eco_mend.tcl`` reads ``5_2_route_eco_func.odb`` (final-14's route)
with parasitics extracted from it in the same stage, and makes each edit
by a rule (the log lists every pin moved):

* Inverted reset (``ECO_FUNC_INVERTED=_00_``): ``_00_`` is the QN of the
  ``rst_recon_n`` register, read through the inverter ``_04_`` at the root
  of the reset tree (``rst_decoder_n``, 11 nets through buffers). Its four
  loads more than 30 um from the driver, ``eco_func_94/A``,
  ``eco_func_95/C``, ``eco_func_104/B`` and ``eco_func_113/A``, now read
  ``eco_mend_inv_1`` (``INVx3_ASAP7_75t_SL``) at (121.1, 130.6), which the
  tree's nearest net, ``net16721``, feeds. The scan input and ``_04_``
  stay on ``_00_``.
* Long clock leaves: one clock net, ``clknet_4_11_0_u_predictor/desc_clk``,
  has its register clock pins (the five ``u_predictor/fill_tu``
  registers) more than 80 um from its driver, 92.2 um at their centre.
  ``eco_mend_clkbuf_1``, a ``BUFx12f_ASAP7_75t_SL`` like the driver, at
  (116.9, 113.5) halfway along, now drives them; the tree's dummy load
  ``clkload1123`` stays on the driver.
* Scan balance: the chains were 1,101 flops (twelve), 1,100 (three) and
  1,096 (chain 5). Four flops moved into chain 5, one from each of chains
  4, 6, 3 and 7, each between two chain-5 flops on its own clock net:
  ``u_tu_sequencer/u_neighbour_store/rd_data[128]``,
  ``u_predictor/u_ref_fill/g_slot[1].slot_data[264]``,
  ``u_predictor/u_ref_fill/projection_following[6]`` and
  ``u_tu_sequencer/u_neighbour_store/g_corner[8].value[16]`` (hop wire
  -10.3, -9.5, +30.5 and +46.2 um). The chains are now 1,100 and 1,101
  flops, eight of each.

Two cells were added and legalised (at most 1.6 um of displacement), and
17 nets changed. Timed with routed parasitics on the old nets and pin
loads alone on the new ones, the session read setup -3.10 ps (final-12's
reset path to ``u_line_buf[2]/read_issued``, as before the edits) and hold
+6.14 ps at FF (``u_predictor/fill_tu[1]`` to a scan input, whose clock
now comes through the repeater, with no wire yet counted on either side
of it), against -3.10 and +8.36 ps before.

Routing
-------

``flow/drt_edges.tcl`` removed the wires of 27,030 nets first. The router
took 2 h 12 min at 14 threads (47.8 GB peak): 40,850, 2,814, 1,449, 10,
2, 2 and 0 markers in rounds 0 to 6, no antenna violation.

The swap stage
--------------

On the extracted result the swap session read setup +2.39 ps and hold
+4.32 ps (the reset path no longer waits for ``_00_``'s slow edge at
``_04_``); one path was within 10 ps, and 11 of its cells became SLVT
(22,451 SLVT cells in all). The flow's final report then read setup +11.08
ps at SS and hold +4.32 ps at FF, on an input port's path to
``u_residual_path/port_id[2]`` with the flow's port budgets, and no slew
or capacitance violation. The slew report of the swap session lists the
clock pin of ``u_line_buf[3]``'s SRAM at 444 ps, as on final-12 and
final-14 (a README item), and one data pin at 309 ps against its 304 ps
search bound (5% inside the limit).

Sign-off
--------

``make eco-func-signoff NUM_CORES=14`` (52 min for the sign-off run, its
routing check the longest): ``SIGNOFF FAIL gandera_ipr_eco (not signed
off): 26 passed; failed: clocks, electrical; open: goals``. Both fail only
on the four pending rows of final-14's misses, under which nothing fails
any more; the rows are removed.

* ``electrical``: no pin over the slew limit in any mode or corner; the
  worst is 309.1 ps at SS, at ``u_line_buf[2]/read_issued``'s D pin
  (final-12's reset path, 307.6 ps on final-12). Capacitance and port
  buffers pass.
* ``clocks``: clock slew at TT 54.7 ps at
  ``u_residual_path/u_res_buf[2]/rdata[20]`` (at most 60), no register
  clock pin over; port-register skew 43.4 ps at SS, 30.7 at TT and 25.4
  at FF (at most 47.05).
* ``slack``: setup +11.08 ps at SS in func
  (``u_cmd_decoder/g_desc[1].rp_size_entry[0]`` to a DPCM sum), hold
  +15.45 ps at SS, +15.55 ps at TT and +9.78 ps at FF (at FF on a scan
  input in ``u_ref_fill``), shift setup +2,557 ps.
* ``equiv``: 17,608 of 17,608 registers' next states, clocks and resets,
  388 outputs and 1,195 macro inputs proved equal to the head's synthesis.
* Every other check passes: lock, design, bench (15 runs), coverage,
  mutants, gatesim (24 runs), rtl (199 of 17,940 registers' next states on
  random cycles, the rest proved), frozen (pins, pin order and outline
  equal to final-12's), macros, grid, placement, structure, size (120,820
  cells against at most 144,000), crossings, parasitics, corners,
  exceptions, constrained, sdc, power (85.06 mW at TT), ir (1.054% on VDD,
  1.113% on VSS), drc, lvs and routing (no marker). The goals stay open
  (385 and 33 cycles).

The sign-off command then ran again on the same database with those rows
removed (``signoff run signoff/gandera_ipr_eco.toml -j 12 --record``, 52
min): ``SIGNOFF OPEN gandera_ipr_eco (not signed off): 28 passed; open:
goals``, with the same figures.

Our own checks in the same command (``make -k check cells xcheck scan
clocks`` on the final database): the floorplan check passes every item,
``scan_chains`` among them (16 chains of 1,100 and 1,101 flops, all
17,608 scan flops chained); the scan shift flushes all 16 chains and
passes its balance rule; the cell count (143,228 placed, 15.7% SLVT),
xcheck and the clock report (94.5% of 17,608 flops gated) pass. The
hand-off views in ``build/handoff`` were written from this database.

============================ ====================== ====================== ======================
Figure                       final-12 (RTL 95aa625) final-14 (head RTL)    final-15 (head RTL)
============================ ====================== ====================== ======================
Setup at SS                  +10.6 ps (sign-off)    +13.27 ps (sign-off)   +11.08 ps (sign-off)
Hold at FF                   +7.1 ps (sign-off)     +9.47 ps (sign-off)    +9.78 ps (sign-off)
Slew at SS (data)            307.6 ps worst         350.7 ps, 4 pins over  309.1 ps worst
Clock slew at TT             59.5 ps                65.9 ps, 5 pins over   54.7 ps
Scan chains                  1,100 and 1,101        1,096 to 1,101         1,100 and 1,101
Cells placed                 143,334                143,226                143,228
Nets routed again                                   558 (27,368 with       17 (27,030 with
                                                    edges)                 edges)
Detailed-route markers       0                      0                      0
============================ ====================== ====================== ======================

The layout picture is ``runs/images/final-15.png`` (M3 to M7 of
``6_final.odb`` in ``build/eco_func``).

Excerpts
--------

From the output of ``make eco-func`` (lines cut at 110 characters):

::

  eco_mend: eco_mend_inv_1 at 121.1 130.6 from net16721 (11 nets in the tree of rst_decoder_n), 4 loads of _00_
  eco_mend: clknet_4_11_0_u_predictor\/desc_clk reaches 5 registers 92.2 um from its driver clkbuf_4_11_0_u_pred
  eco_mend: scan chains of 1101 1101 1101 1101 1101 1096 1101 1101 1101 1101 1101 1101 1101 1100 1100 1100 flops
  eco_mend: 4 flops moved; scan chains of 1101 1101 1101 1100 1100 1100 1100 1100 1101 1101 1101 1101 1101 1100 
  eco_mend: 1 inverters, 1 clock repeaters, 4 scan flops moved; 2 cells more, 17 nets to route again: _00_ eco_m
  drt_edges: wires of 27030 nets removed
  [INFO DRT-0199]   Number of violations = 40850.
  [INFO DRT-0199]   Number of violations = 2814.
  [INFO DRT-0199]   Number of violations = 1449.
  [INFO DRT-0199]   Number of violations = 10.
  [INFO DRT-0199]   Number of violations = 2.
  [INFO DRT-0199]   Number of violations = 2.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO ANT-0002] Found 0 net violations.
  [INFO ANT-0001] Found 0 pin violations.
  eco-func-mend: 8321 s
  eco-func-swap: 1072 s

From the sign-off runs (the first, then the second):

::

  SIGNOFF FAIL gandera_ipr_eco (not signed off): 26 passed; failed: clocks, electrical; open: goals;
  not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN gandera_ipr_eco (not signed off): 28 passed; open: goals; not applicable: antenna,
  rebuilt, levels, faults, record
