final-1: first GDS and the whole sign-off run
=============================================

The stages up to global routing are those of cts-3 and route-3 (commit
711e0a3, inputs unchanged). ``drt1`` ran the flow's detailed route for
round 0 alone (commit 7bebd3c, ``DRT_FIRST_ITERATIONS = 0``), the route
stage took its database as it is (``DRT_CONTINUE=0``, commit b84c80c),
and ``make final NUM_CORES=12`` wrote the final database and GDS. The
sign-off run was ``signoff run signoff/gandera_ipr.toml -j 8 --record``
with the configuration of b84c80c before its ``cmd_data[0]`` allowance.

Detailed routing
----------------

drt1 took 4,481 s (round 0 in 64 minutes, peak 45.8 GB) and left the same
36,674 markers as route-3's first round, with 1,007,795 um of wire and
1,479,565 vias.

The continuation (``flow/drt_continue.tcl``) stopped twice in its first
round:

::

   [INFO DRT-0195] Start 0th optimization iteration.
   [ERROR DRT-1231] Pin u_predictor/g_plane\[0\].u_ref_regfile/g_entry\[36\].value\[2\]$_DFF_P_/D does not have access point

The first time the router had computed the access points again; with
``-no_pin_access`` (the first round's access points, commit e636c35) it
stopped on the same pin. With wires in the database the router's first
three rounds are incremental. The pin is 152 nm wide and crosses a worker
edge at x = 55.860 um (every seven global-route cells of 0.57 um); its only
preferred access point lies west of the edge at 55.773 um, and its wire
lands at 55.845 to 55.881 um, so the worker east of the edge holds the
net's wire and the pin but no access point of it. ``flow/drt_edges.tcl``
finds every such pin for the worker edges of rounds 0 to 2 and removes the
wires of their nets (28,209 of 137,524, in 88 s) before the router starts.
A trial with it on the drt1 database (6 threads, its own work folder)
reached 20% of round 0 in 18 minutes without the error, at 36 GB, and was
stopped to leave memory for the sign-off run. Until the continuation has
run to the end, the route stage takes drt1's database and the ECO (whose
own detailed route starts from routed wires too) is off.

Final stage
-----------

``make final`` took 1,019 s. The flow's final report (one SPEF for both
corners, default activity) read setup -20.9 ps (TNS -84.1 ps) at SS, 20
slew violations, 233 mW at SS, and a worst static drop of 32.9 mV (5.23%)
on VDD fed over the M9 pins.

Sign-off
--------

The run took 3,844 s and ended ``SIGNOFF FAIL``: 15 passed; failed
gatesim, equiv, rtl, structure, routing, power, ir, drc, lvs, clocks,
electrical; open slack and goals.

============ ============================================================
Check        Result
============ ============================================================
slack        setup SS -20.9 ps (7 of 36,104 endpoints, -84.1 ps in all,
             ``u_ref_fill/left_phase`` to ``previous[20]``); hold FF
             -4.0 ps (5 endpoints, -10.7 ps); TT passes; shift setup
             +2,576.6 ps
clocks       port-register skew SS 96.1 ps, TT 62.8 ps, FF 48.7 ps
             (limit 47.1 ps); clock slew at TT 259 ps on 190 transpose
             FIFO clock pins (limit 60 ps)
electrical   20 pins over 320 ps at SS (worst 347 ps); 7 ``scan_out``
             ports with no buffer
equiv        15 of 17,344 registers differ from the synthesized netlist,
             all ``sum_ab`` bits of plane 1 lane 3
gatesim      10 runs pass on the synthesized netlist; all 10 fail on the
             final netlist by one code value in plane 1
rtl          1,195 of 17,689 registers differ from the RTL; 34 RTL
             registers (``u_predictor.angle``) have no partner
power, ir    not run: the workload fails on the final netlist
structure    ``cmd_data[0]``, a reserved bit, is an unread input
routing      20,820 router markers, no open
drc          731 markers beyond a stock block's classes in 120 of 600
             windows (66,631 in classes that stock blocks break too)
lvs          1,441 shorts, no open
passed       lock, design, bench, coverage, mutants, size, crossings,
             placement, macros, grid, corners, parasitics, sdc,
             constrained, exceptions
============ ============================================================

Cause of the equivalence failure
--------------------------------

The equivalence check passes on ``3_place.odb`` and fails with the same
15 registers on ``4_cts.odb`` and ``5_1_grt.odb``. On the placed database
the last flop of chain 14, ``g_plane[1].g_lane[3]...weight_b_q[0]``, drives
a load-splitting buffer ``load_slew17195`` that placement's repair
inserted, and that buffer drives ``scan_out[14]`` together with five gates
of the lane's multiplier. The tree stage's restitch found the port through
that buffer and moved the buffer's input onto the chain's new last flop
(``g_plane[2].g_lane[3]...result[3]``), so those five gates took their
operand from the wrong flop. The scan shift simulation passes, since the
chain itself is whole.

``flow/scan_restitch.tcl`` (commit e5628f4) now leaves the old path to its
loads and gives each ``scan_out`` port a new ``BUFx4`` driven by the new
last flop, which also answers the seven ports without a buffer. On
``3_place.odb`` with the restitch applied in a scratch session (ideal
clocks), sign-off's equiv and structure checks pass and the scan shift
passes. The tree stage then ran again with it (cts-4, commit e5628f4,
2,996 s), and sign-off's equiv check passes on its ``4_cts.odb``; the
stages after the tree have not been rebuilt.

Our own checks on the final database
------------------------------------

``make check``, ``cells``, ``clocks``, ``scan`` and ``xcheck`` on
``6_final.odb`` all pass: utilization 52.6%, aspect ratio 1.500, 975 ports
on their edges, 16 chains of 1,084 flops, signals on M2 to M7, 137,209
cells with SLVT at 14.8%, and the shift simulation through every chain.

Hand-off views
--------------

``flow/handoff.tcl`` wrote the LEF abstract, the pin order and the timing
models at SS and FF from the final database (two sessions of one corner
each, commands of ``make handoff`` run by hand so as not to restart the
stages). They carry the netlist fault above.

Not done
--------

No ECO, no routing beyond round 0, no power or IR figure from sign-off,
and the second group of RTL differences has not been read.
