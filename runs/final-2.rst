final-2: the routed database with the fixed restitch, and the whole sign-off run
================================================================================

The tree stage is cts-4 (commit e5628f4, ``runs/cts-4.rst``). From it,
``make final NUM_CORES=12`` at commit 6276bd5 (flow inputs as e5628f4)
ran global routing and its repair, the first round of detailed routing
(``drt1``), the route stage as a copy of drt1's database
(``DRT_CONTINUE=0``), no ECO (``ECO=0``), fill, the final report and the
GDS. The sign-off run was ``signoff run signoff/gandera_ipr.toml -j 8
--record`` with the configuration of 6276bd5; ``runs/signoff.csv`` is its
record. Our own checks and ``make handoff`` ran on the same database
afterwards. A scratch tree trial of 2 threads ran beside drt1 and the
sign-off run (``runs/cts-5-trial.rst``).

Global routing
--------------

2,775 s, no overflow (M2 52.2% of its capacity, M3 39.7%, M4 45.5%),
1,273,588 um of global-route wire. Before the bounded repair
(``flow/post_global_route.tcl``) setup read -94.0 ps (TNS -4.37 ns) and
hold -85.4 ps; after it, setup -3.6 ps (TNS -4.2 ps) and hold +4.9 ps, with
73 buffers for 89 slew misses and 34 hold buffers (flow log).

Detailed routing and final stage
--------------------------------

drt1 took 5,683 s: round 0 in 80.6 minutes (64 on final-1, which had no
run beside it), peak 44.9 GB in the router, 35,919 markers at its end. The
route and ECO stages copied its database. ``make final`` took 1,065 s;
its report (one SPEF for both corners, default activity) read setup
-3.45 ps (TNS -5.60 ps) at SS and a static drop of 5.35% on VDD and 4.48%
on VSS with the flow's own sources.

Sign-off
--------

The run took about 80 minutes and ended ``SIGNOFF FAIL``: 16 passed;
failed gatesim, equiv, power, ir; open rtl, routing, drc, lvs, slack,
clocks, electrical, goals. Every item of gatesim, equiv, power and ir
passed; each of the four failed only on its pending row from final-1
("nothing fails under the pending row: remove the row"). The rows are
removed in the commit that records this run, and sign-off's equiv run
alone after that passes (``--only equiv`` with its own ``--out``).

============ ============================================================
Check        Result
============ ============================================================
slack        setup SS -3.4 ps (2 of 36,104 endpoints, -5.6 ps in all,
             ``u_res_buf[2]/rdata[3]`` to DPCM sums); hold FF -7.8 ps (4
             endpoints, -17.5 ps: two scan hops between
             ``u_res_buf[2]`` rdata registers, a word_data register to the
             ``u_res_buf[1]`` SRAM, an ``xbus_out`` register to a plane 2
             lane result), hold TT -2.8 ps (1); hold SS +8.0 ps; setup TT
             +224.0 ps, FF +292.9 ps; shift setup +2,548.9 ps
clocks       port-register skew SS 121.1 ps (388 of 971 over), TT
             89.6 ps, FF 73.6 ps (limit 47.1 ps), the worst the last flop
             of scan chain 1 on the register branch; clock slew at TT
             179.7 ps on 157 pins (limit 60 ps), the worst the far
             transpose FIFO register; mean clock arrival 429.3 ps at SS
electrical   16 pins over 320 ps at SS (worst 345.2 ps, ``input356/A``),
             5 at FF (323 ps, clock-gate SE pins in the plane 2 reference
             register file)
equiv        every register equal to the synthesized netlist
gatesim      every run passes on the synthesized and the final netlist
power        80.84 mW on the workload at TT in func (internal 42.57,
             switching 12.02, leakage 1.64 mW; SRAMs 54.61 mW, clock
             8.40 mW), 100% of 486,062 pins annotated
ir           static drop 1.02% on VDD (7.11 mV, at the transpose bank 1
             SRAM) and 1.00% on VSS, against 3%
rtl          1,182 of 17,689 registers' next states differ from the RTL;
             34 RTL registers (``u_predictor.angle``) and 21 of the final
             netlist have no partner
routing      20,481 router markers (M2 end-of-line keep-outs 10,665,
             shorts 2,758)
drc          788 markers beyond a stock block's classes in 120 of 600
             windows (67,118 in classes that stock blocks break too)
lvs          1,420 shorts
goals        32x32 interval 409 cycles, dependent 4x4 36 cycles
passed       lock, design, size, structure, placement, grid, crossings,
             bench, coverage, macros, parasitics, corners, exceptions,
             constrained, sdc, mutants
============ ============================================================

Figures from the run: 137,605 placed cells (116,655 logic cells, 126,219
synthesized), cell area 18,602.9 um2, macro area 10,914.8 um2, utilisation
52.99%, die 292.14 x 195.48 um (57,107.5 um2), 1,010,983 um of wire and
1,483,748 vias.

What changed against final-1
----------------------------

* The netlist fault is gone: equiv, gatesim, power and IR drop all pass
  their items, and the restitch's ``scan_out`` buffers answer the seven
  ports without one.
* Setup at SS went from -20.9 ps to -3.4 ps and hold at FF from -4.0 ps
  to -7.8 ps, on another tree (cts-4 against cts-3) with the register
  branch trimmed.
* Port-register skew at SS rose from 96.1 ps to 121.1 ps: with the
  register branch trimmed, the ungated tree and the port taps on it are
  earlier against the gated branches. ``runs/cts-5-trial.rst`` has the
  measurements and the change of commit 07f87ea, which has not run
  through routing.
* The transpose FIFO register 106 um from its leaf driver is still the
  worst clock slew (259 ps on final-1, 179.7 ps here).

Our own checks on the final database
------------------------------------

``make check cells xcheck scan clocks`` on ``6_final.odb`` passed:
utilization 52.7%, aspect ratio 1.500, 975 ports on their edges, 10 macros
legal and faced right, 16 chains of 1,084 flops, signals on M2 to M7,
137,605 cells with SLVT at 14.1%, 94.9% of 17,344 flops behind a clock
gate, the four-state reset check, the shift simulation through every
chain, and the clock arrival at the port registers (551 input registers at
392.3 to 510.7 ps, mean 437.4 ps; 388 output registers at 390.8 to
496.8 ps, mean 433.6 ps, at SS).

Hand-off views
--------------

``make handoff`` (462 s) wrote the LEF abstract, the pin order and the
timing models at SS and FF, each from a session of one corner, into
``build/handoff`` with the GDS, netlist, SPEF and SDC.

Not done
--------

No ECO, no routing beyond round 0 (so DRC, LVS and the router markers
fail), and the RTL differences next to the merged ``u_predictor.angle``
registers have not been read.
