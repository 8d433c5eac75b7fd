final-13: the restart rule as a functional ECO on final-12's routed database
============================================================================

final-13 takes the RTL at e00baf4, where the tile takes no picture start on
either link after a reset until it has compared the picture numbers, into
final-12's routed database (grt-10's routing after the fix ECO and the
clock swap, RTL of 95aa625) without a new run: ``make eco-func
NUM_CORES=14 ECO_FUNC_EDGES=1`` at ec60898 (before the split step was
added) synthesises the head's RTL in ``build/eco_func``, patches the
routed database and finishes it there, and ``make eco-func-signoff
NUM_CORES=14`` signs it off with ``signoff/gandera_ipr_eco.toml``.

The patch
---------

Synthesis of the head's RTL (330 s) maps even modules whose RTL did not
change differently: a structural comparison of the two netlists found
7,844 register inputs changed, most of them in the transpose path, the
reference register files and the DPCM sums. ``flow/eco_func_patch.py``
therefore compares the netlists by function, simulating both on 16,384
random values of every register output and input port. On the old netlist
against itself it finds nothing to patch. Against the new one:

* 70 sinks whose function changed: ``cmd_ready``, the decoder's state,
  picture lead, queue read pointer and count, descriptor write pointers and
  counts and their four clock gates, its port gate; the residual path's
  ``res_ready``, state, port, sync-id, gather and word gates, and the
  counters and selects that a dropped picture clears (``stored_words``,
  ``write_address``, ``read_address``, ``hold_count``, ``read_left``);
* 297 new cells that drive them, down to nets the database already had
  (119,066 of the old netlist's 133,384 nets are found there by name);
* 5 registers only in the old netlist (``lead_known`` and
  ``queue_starts[3:0]``), taken out of their scan chains.

``flow/eco_func.tcl`` made the edits and swept 309 cells that had lost
their loads. Its own check that every loaded net has one driver failed on
the first dry run, on ``u_cmd_decoder/_0953_``, the output of a removed
``queue_starts`` register that still fed the next scan input through a hold
cell; the scan restitch now follows such a cell. The new cells were placed
at the centre of the cells they meet (at most 3.5 um moved in
legalisation). With the routed parasitics on the old nets and pin loads on
the new ones, setup read +10.58 ps before and after the patch and hold went
from +7.06 to +3.42 ps; the flow's hold repair added five buffers (+9.06
ps), and 556 nets were routed again.

Routing
-------

The first route of the patch without ``flow/drt_edges.tcl`` stopped 19 min
into its first round (``[ERROR DRT-1231] Pin
u_residual_path/g_dpcm\[2\].g_column\[5\].sums\[2\]\[2\]$_DFF_P_/SE does not
have access point``), a pin that no edit touched, as on final-9. With
``ECO_FUNC_EDGES=1`` the wires of 27,401 nets were removed first and the
router took 1 h 58 min at 14 threads (47.7 GB peak): 42,516, 2,963,
1,694, 16, 3, 3 and 0 markers in rounds 0 to 6, no antenna violation. The
``eco-func`` stage took 8,538 s with its synthesis, fill, final report and
GDS.

The reset tree
--------------

The flow's final report on that result read setup -160.69 ps and TNS
-1.085 ns at SS, where final-12 read +10.58 ps. The worst path ran from
``rst_recon_n`` through its inverter onto ``rst_decoder_n`` (the five unit
resets are one register after synthesis) with 569 ps of slew at the far
loads and 184.7 ps of wire to the first one. The patch had connected 30
new cells straight to that net, the root of a buffered tree, and its
routed wire grew from 24 pins to 54 over 210 um. Before routing the ECO
session could not see it, since the old nets kept their old parasitics.

``flow/eco_func_split.tcl`` puts the new cells' pins on a net that spans
over 90 um, where three or more of them read it, behind a ``BUFx4`` for
each group within 30 um. On final-13's routed database that is
``rst_decoder_n`` (30 pins), ``rst_pin_n`` (3), the inverted reset ``_00_``
(4), the outputs of ``res_ready`` and of the residual state (4 each) and
one more residual net (2): six buffers and 12 nets to route. Its first
route without ``drt_edges.tcl`` stopped at the same scan enable pin, 19 min
into round 0. With the wires of that pin's net (``net17104``) removed as
well, the router passed that point but converged slowly: 1,636 markers
after round 0 (38 min) and 1,474 after round 1 (34 min), at 47 GB. It was
stopped there to end the session, so the split has not reached a routed
database and ``make eco-func`` as committed has not run to its end.

Sign-off
--------

``make eco-func-signoff`` was started on final-13 and stopped once the
final report showed the reset tree. A partial run on the same database,
``signoff run signoff/gandera_ipr_eco.toml --only equiv,slack,clocks,routing -j 12``,
fails ``equiv``: ``3 of 17608 registers' next states differ from the
synthesised netlist: u_cmd_decoder.state[0], u_residual_path.from_gather,
u_residual_path.read_in_flight``. The patch rebuilt ``read_in_flight`` and
left the other two as they were, so the random simulation let wrong
matches through: a new net that differs from an old one only where a
rare condition holds (a dropped picture, ``flush``, needs a comparison with
every term of it true) has the same values on all 16,384 random
assignments, and the patch reused the old net or judged the register
unchanged. The patch needs each match and each register judged unchanged
proved, or the random values weighted so that the restart's conditions
come true often; neither is built. ``slack`` fails setup in func at SS
alone: ``-0.16069 ns (at least 0), rst_recon_n$_DFF_P_/QN to
u_tu_sequencer/u_line_buffer/u_line_buf[2]/read_issued$_SDFF_PN0_/D; 24 of
36632 endpoints miss, by 1.085 ns in all``; the other 35 items (hold at
every corner, the other corners, shift) pass. The ``clocks`` and
``routing`` checks had not ended after 21 min and the run was stopped, so
they are not judged.

============================ ====================== ======================
Figure                       final-12 (RTL 95aa625) final-13 (head RTL)
============================ ====================== ======================
Setup at SS (flow report)    +10.58 ps              -160.69 ps, TNS -1.085 ns
Cells added, swept, removed                         297, 309, 5 registers
Nets routed again                                   556 (27,401 with edges)
Detailed-route markers       0                      0
============================ ====================== ======================

What was not run: the full sign-off of final-13 (rtl, gatesim, drc, lvs,
power, ir and the rest), our own checks on it, and its hand-off views; the
hand-off views in ``build/handoff`` are still final-12's. The bench,
coverage (pass) and mutants (29 of 30 and 19 of 20) ran on the head's RTL
with ``--only``.

The layout picture is ``runs/images/final-13.png`` (M3 to M7 of
``6_final.odb`` in ``build/eco_func``).
