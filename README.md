# Gandera-IPR

Gandera-IPR is the intra prediction and reconstruction tile of a
remote-desktop HEVC decoder pipe. It takes TU commands and residuals from the
inverse-transform block, predicts 8-bit 4:4:4 samples in all 35 intra modes
with the standard's reference smoothing and boundary filters, applies
transform-skip scaling, implicit DPCM and the inverse YCgCo-R colour
transform, and sends reconstructed samples to the loop filter. A 288-bit bus
passes through it in two register stages. It is one flat ASAP7 hard macro,
`gandera_ipr`, with one clock at 941 ps (1.0625 GHz) closed at SS, 0.63 V,
100 C, and ten SRAM macros.

![Routed layout of final-15, the head RTL as a functional ECO on final-12, mended, M3 to M7](runs/images/final-15.png)

The design is **not signed off**: the specification's two throughput goals
are open (385 and 33 cycles against 256 and 14), as they are a matter of the
RTL's architecture. Every other sign-off check passes on the head RTL's
layout, final-15 (`runs/final-15.rst`). The head's RTL (last changed at
e00baf4) takes no picture start on either link after a reset until it has
compared the picture numbers, so resets before that comparison no longer
move the links apart. final-15 is that change as a functional ECO (`make
eco-func`) on final-12's routed database, with every register and net the
patch keeps proven by ABC (final-14, `runs/final-14.rst`), then the mending
stage, which gives far reads of the inverted reset an inverter from the reset
tree, a long clock leaf a repeater and the scan chains their balance, routed
with no marker, and Vt swaps with no new routing (`make eco-func` at
2607838). Its sign-off run (`make eco-func-signoff` at 2607838) failed only
on the four pending rows of final-14's misses, under which nothing failed
any more; with those rows removed, the sign-off command on the same
database reads `SIGNOFF OPEN gandera_ipr_eco (not signed off): 28 passed;
open: goals`. It proves all 17,608
registers equal to the head's synthesis and meets setup (+11.1 ps at SS),
hold (+9.8 ps at FF), slew (309.1 ps against 320) and clock slew (54.7 ps
against 60 at TT) in every mode and corner, and our own checks pass, scan
balance included.

The layout of the RTL of 95aa625, before the restart change, is final-12
(`runs/final-12.rst`), on which the same checks passed. The hand-off views
in `build/handoff` are final-15's, written by `make eco-func-signoff`.

## Targets and results

Each row names its run. final-15 is the head RTL's layout (final-12's
routed database after the functional ECO, the mending stage and the swap
stage, figures from `make eco-func-signoff` at 2607838); final-12 is the
layout of the RTL of 95aa625 (grt-10's routed database after the fix ECO
and the clock swap, commits c5bce34 and fa2b8f7, figures from `make
signoff` at fa2b8f7). The bench, coverage, mutant and throughput figures
are from the RTL and bench at the head.

| Target | Specification | final-15 (head RTL) | final-12 (RTL of 95aa625) |
|---|---|---|---|
| Clock, func at SS | 941 ps, WNS >= 0 | estimate, since the SRAMs have a typical view only, derated by 10%: +11.1 ps | +10.6 ps |
| Hold | >= 0 with 8 ps uncertainty | estimate (SRAMs as above): +15.4 ps at SS, +9.8 ps at FF, +15.6 ps at TT | +15.8 ps at SS, +7.1 ps at FF, +13.9 ps at TT |
| Scan shift at 200 MHz | setup and hold >= 0 | setup +2,557 ps at SS; hold as in func | setup +2,553 ps at SS |
| Bench against the model | bit-exact, all runs | every run passes on the RTL at the head (15 runs) and on the synthesized and final netlists (gatesim, 24 runs) | every run on its netlists (24 runs) |
| Equivalence, final to synthesized | every register | all 17,608 registers, 388 outputs and 1,195 macro inputs proved equal | every register equal |
| Netlist against the RTL (`rtl`) | every register, by proof or random cycles | passes; 199 of 17,940 registers' next states rest on random cycles (64 runs of 20,000 cycles, no difference), the rest proved | passes (197 of 17,977 on random cycles) |
| Coverage | 90% of lines and branches | 99.9% lines (1,527 of 1,529), 99.7% branches (610 of 612) | the same bench |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30 and 19 of 20 caught; both survivors argued equivalent, one proved by `make hazard-equiv` | the same |
| 32x32 interval (`bench_tu32_cycles`) | at most 256 cycles | 385 in a picture exactly 32 wide with strong smoothing on (modes 0/0 at (0,32), then 0/34 at (0,64); 374 with smoothing off, since the second TU's fill then has no first pass for the smoothing decision), the worst of 20,592 cases there over the modes, configuration bits and TU flags; 326 elsewhere (the worst of all 751,425 mode pairs in mid-row, and of the samples at other placements and settings); 256 only where both arrays fit in a reference file (`make pairs` at 451485f, `runs/pairs-2.rst`, `make pairs PAIRS_CASES=tests/cases/pairs_w32_worst.txt` and the bench workload, head RTL) | |
| Dependent 4x4 (`bench_tu4_dep_cycles`) | at most 14 cycles | 33, the worst that the sweep finds (`make pairs` and the bench workload, head RTL) | |
| Dependent latency, last residual row at the port to the first row of the TU that reads its edge | at most 10 cycles | 34, 53, 82 and 134 cycles for 4x4 to 32x32, with the first TU's residuals arriving last (`make pairs` and the bench workload, head RTL) | |
| No transfer while the logic behind a port is in reset | readies and `rec_valid` low at every edge in reset | `rec_valid` low from E+2 through H+1 and the readies through H+2; until the links are started an item is taken only two edges after it was seen with its ready low, and a picture start only where the other link offers one; in every bench run (head RTL) | |
| Cells | about 48,000 (planned 96,000) | 130,735 synthesized, 143,228 placed at the end without taps and fill | 131,735 and 143,334 |
| Outline | east-west 1.5 x north-south, 50% start | 293.22 x 195.48 um core, 52.7% at the end (cells and macros) | the same |
| Scan | 16 balanced chains | 16 chains of 1,100 and 1,101 flops (four flops moved into chain 5 after the five removed registers); the shift simulation flushes every chain of the final netlist | 16 chains of 1,100 and 1,101 |
| Clock gating | throughout | 94.5% of 17,608 flops behind a gate | 94.5% of 17,613 |
| Port-register skew | sign-off's limit 47.05 ps | 43.4 ps at SS, 30.7 ps at TT, 25.4 ps at FF | 44.0, 30.8 and 25.5 ps |
| Clock slew at TT | at most 60 ps | 54.7 ps at `u_residual_path/u_res_buf[2]/rdata[20]` | 59.5 ps |
| Slew and capacitance | Liberty and SDC limits | no pin over (309.1 ps worst, at SS, against 320); capacitance passes; every switching port buffered | no pin over (307.6 ps worst) |
| Pin sides, keep-outs, macro legality, supplies, layers M1 to M7 | floorplan plan | all pass on the final database; pins, pin order and outline equal to final-12's (sign-off's `frozen`) | all pass |
| Detailed route | no marker | the ECO's router ends with no marker; sign-off's routing check finds none | the same |
| DRC | no class beyond a stock block's | passes | passes |
| LVS | clean | no short, no open, every port labelled (the kit has no device deck; metal traced to the cells' pins) | the same |
| SLVT share | at most 28% of cells | 15.7% (22,451 of 143,228) | 15.7% |
| No control output unknown after reset | four-state simulation | pass on the RTL at the head (xcheck) | |
| Static IR drop | 3% per rail | estimate, on the specification's estimated SRAM powers from abstract models (3.0 mW a 256x128, 1.2 mW a 128x64): 1.054% on VDD, 1.113% on VSS | 1.054% and 1.112% |
| Power | on the workload | 85.06 mW at TT in func | 85.02 mW |

## What is open

* The mending stage and the functional ECO's route are long: with the
  wires of every net that crosses a router worker's edge removed first
  (`flow/drt_edges.tcl`, against DRT-1231), the route took 2 h 3 min for
  558 changed nets (final-14) and 2 h 12 min for 17 (final-15), at 14
  threads and 47.8 GB. Those removed wires are routed anew from their
  guides, so an unchanged net can come out longer: on final-14 one clock
  leaf, whose registers lie 92 um from its driver, went from 59.5 to 65.9
  ps of slew; the mending stage's repeater rule now serves it.
* `flow/eco_mend.tcl`'s rules are chosen by geometry, not by timing: the
  clock repeater's rule finds a leaf by its registers' distance from the
  driver (80 um), not by slew, and the scan moves keep each hop on one
  clock net. Before routing the session times the edits only with pin
  loads on the changed nets; sign-off judged the routed result.
* Sign-off: the specification's throughput goals (below) are open, so the
  verdict is OPEN, not PASS, on final-12 and final-15, where every other
  check passed.
* No clean `make signoff` from an empty build has run with the head's
  flow. grt-10 and final-12 came from an empty build stage by stage: 1 h 53
  min to global routing at 10 threads, 2 h 6 min of detailed routing at
  14, 2 h 6 min of fix ECO (1 h 54 min of it routing), 3 min of clock swap,
  13 min of fill, final report and GDS, and 30 min of sign-off with `-j 14`.
  The clock swap, fill and final stage of final-12 ran outside `make` (the
  same scripts, then the stage stamps written from their inputs), because
  the swap step was added after the ECO's route; a clean run takes about
  7 h here, most of a session.
* Throughput, size and dependent latency. In the pair sweep two
  independent 32x32 TUs take up to 326 cycles, and 385 in a picture exactly
  32 wide with strong smoothing on, where a top-of-row TU waits for the
  whole write-back of the TU above it and its fill then runs a first pass
  for the smoothing decision (374 with smoothing off); a dependent 4x4
  takes 33 cycles (goals 256 and 14). From the
  last residual beat at the port to the first beat of the next TU that reads
  its edge takes 34, 53, 82 and 134 cycles for 4x4 to 32x32 against 10. The
  cell count is nearly three times the estimate.
* After a reset the tile discards at most one beat in three cycles until
  the links are started, so dropping whole 64x64 pictures to realign takes
  about 3,000 cycles a picture. The reset run's scenarios assume a quicker
  restart at seeds other than its own: of seeds 1 to 10, seeds 2, 4, 5, 6, 8
  and 10 fail (a scenario's link holds or the next reset come before the
  restart), and on the RTL of 95aa625 seeds 4, 5, 6, 8 and 10 fail as well
  (the stream runs out). Discarding at full rate once the comparison has
  been made would keep the links within reach of the 4-bit numbers, but it
  is not built.
* Consecutive beats inside a TU are promised only under the interface's
  Throughput conditions: an output stall lets the TU after next start
  predicting early and wait on the bank reads (up to 6 empty cycles), and
  residual beats taken under 7 cycles ahead can take up to 10 through the
  buffers.
* Two mutants survive, both equivalent (`store_right` stuck at 1 on legal
  streams, and bit 9 of a hazard span end, proved by `make hazard-equiv`).
* Margins are thin: on final-15 setup +11.1 ps at SS, hold +9.8 ps at FF
  and port-register skew 43.4 ps against 47.05 (final-12: +10.6 ps, +7.1
  ps, 44.0 ps and clock slew 59.5 ps against 60 at TT). The scan restitch still makes hops from early-clocked port
  registers to gated flops, which the fix ECO mends with delay cells where
  needed.
* The leaf that clocks `u_res_buf[1]`'s capture gate gives the gate's clock
  pin 103.9 ps of slew at SS (ECO session); sign-off's clock-slew item
  counts register clock pins only, so nothing fails there.
* SRAM clock pins see slow edges where `flow/sram_clock.tcl` picks a tap
  far from the macro and one `BUFx8` drives the whole wire. On grt-10's
  database with placement parasitics the clock pins of `u_line_buf[0]` and
  `u_line_buf[3]` saw up to 410 and 468 ps (175 and 195 um from their
  taps), the residual buffers and the other line buffers 190 to 224 ps;
  final-8 had 442.7 ps at `u_line_buf[2]`. The fakeram views set no limit
  there and sign-off's clocks check counts register clock pins only, so no
  check fails, but the SRAM timing is read far outside a normal clock
  edge. A midpoint repeater, tried by hand on grt-10, brings them under
  200 ps but clocks those SRAMs up to 42 ps earlier, so the tap choice
  must count it; it is not in the flow (`runs/grt-10.rst`).
* Detailed routing needs about 55 GB of memory and swap together; on these
  47 GB machines a 40 GB swap file under `/var/cache` is added by hand
  (router peak 47.8 GB on final-8 and final-10).

`signoff/pending` lists each open item with its figure.

## Tools

The project needs the installed `signoff` command (the sign-off, which
judges the design and builds nothing), OpenROAD-flow-scripts with OpenROAD
and Yosys, Verilator 5, Icarus Verilog 13, KLayout and the ASAP7 kit, as
found on this machine. Detailed routing needs about 55 GB of memory and
swap together (final-5).

## Use

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: lock, design, bench, coverage and mutants, the quick pair sweep, the functional ECO's prover check, the flow through placement, the early sign-off run, the floorplan check and the cell count |
| `signoff run signoff/gandera_ipr.toml --only lock,design,bench` | the testbench against the model |
| `make place` | synthesis, floorplan, power grid, scan swap, placement and chain stitching |
| `make check`, `make check-bad` | floorplan and scan targets on the placed design, and the same check on a bad input |
| `make cts`, `make grt`, `make drt1`, `make route`, `make eco`, `make final` | clock tree and its repair; global routing and its repair; detailed routing, every round, its database kept; a continuation on that database (only with `DRT_CONTINUE=1`); the repair on the routed database (by default `ECO=fix`: SLVT swaps, then delay cells at the hold endpoints within 10 ps, split loads on the nets whose slew comes within 3% of the limit and a buffer for a bare input port, clock edits (a leaf buffer far from its sinks moved to them, buffers in front of a clock gate's leaves whose port registers come early), and the changed nets and those that reach a pin across a router worker's edge routed again, then SLVT drivers for register clock pins still slow at SS, `runs/final-12.rst`; `ECO=swap` the swaps alone; the full repair with `ECO=1`); fill, final report and GDS |
| `make clocks`, `make clocks-bad` | clock gating share and insertion delay at the port registers after the tree, and the same report held to limits it must fail |
| `make xcheck`, `make scan` | four-state reset check, and the scan shift through every chain |
| `make hazard-equiv` | proof that bit 9 of the hazard check's span ends changes nothing, with a stuck-at-1 control that must fail |
| `make handoff` | the hand-off views in `build/handoff`: GDS, LEF abstract, netlist, SPEF, the func and shift SDC as sign-off reads them, pin order, and timing models at SS and FF |
| `make pairs` | the interval and latency sweep over TU pairs, every pair of modes in mid-row and the configuration bits and TU flags at width 32 (`tests/pairs`, about 17 minutes at 5 jobs); `PAIRS_QUICK=1` runs a sample of 9,388 cases, `tests/cases/pairs_w32_worst.txt` as `PAIRS_CASES` reruns the slowest width-32 pairs, and `tests/cases/pairs_malformed.txt` as `PAIRS_CASES` must fail |
| `make signoff` | every stage to GDS, then the sign-off command, our own checks and the hand-off views |
| `make eco-func` | the head's RTL as a functional ECO on the routed database in `build/flow` (`ECO_FUNC_BASE`): synthesis in `build/eco_func`; the patch by function, proposed by random simulation and proven by ABC (`flow/eco_func_patch.py`); the edits, new reads of a buffer tree's root moved to its nearest net, repair and route (`flow/eco_func.tcl`, `runs/final-14.rst`); then the `eco-func-mend` stage (`flow/eco_mend.tcl`): an inverter from the reset tree for far reads of the inverted reset (`ECO_FUNC_INVERTED`), a repeater for clock leaves whose registers lie over 80 um from the driver, scan chains balanced to one flop, and the changed nets routed again; then the `eco-func-swap` stage: SLVT swaps on paths within `ECO_FUNC_SWAP_MARGIN` (10 ps) with no new routing, fill, final report and GDS; `runs/final-15.rst`. `flow/eco_func_split.tcl` is no longer in it: it ran at 4cb5823 (final-13) |
| `make eco-prove-test`, `make eco-prove-bad` | the patch's prover on pairs that random values cannot tell apart, and the same pairs judged by random values alone, which must fail |
| `make eco-func-signoff` | the sign-off command with `signoff/gandera_ipr_eco.toml` on the ECO's result, our own checks and the hand-off views from it; starts no flow stage |

From an empty build the stages took 9 minutes for synthesis, 6 for the
floorplan, 43 for placement, 30 for the tree and 35 for global routing on
final-8 (14 threads), and 6, 3, 30, 31 and 37 minutes on grt-10 (10
threads). On final-8 detailed routing took 187 minutes, the swap ECO and
fill 4, the final report and GDS 16, the sign-off run 58 with `-j 12`, and
our own checks and the hand-off views about 12; the fix ECO that is now
the default took 126 minutes and its clock swap 3 on final-12 (14 threads),
and its sign-off run 30 with `-j 14`. On final-14 (14 threads) the
`eco-func` stage took 150 minutes (the patch 40 s, the route 123 min) with
its synthesis already built, the `eco-func-swap` stage 19, and `make
eco-func-signoff` 50 for the sign-off run with `-j 14` (its routing check
the longest) and about 10 more for the hand-off views. On final-15 the
`eco-func-mend` stage took 139 minutes (the route 132 min) and the swap
stage 18, so `make eco-func` from an empty build would take about 5 h 10
min after synthesis. `make signoff` and
`make eco-func-signoff` run the sign-off command with `--record`, whose
`record` check compares the run's figures with `runs/signoff.csv`, the main
figures of the last full run of each configuration (final-12 as
`gandera_ipr`, final-15 as `gandera_ipr_eco`).

`build/` is a link to a folder under `/var/cache`, so a clean checkout starts
empty and every result is rebuilt from committed files. Stages run again when
the checksum of their inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-exact reference model |
| `tb/` | testbench, stimulus and the SRAM and clock-gate models |
| `constraints/` | SDC for `func` and `shift` |
| `flow/` | ORFS settings by stage and our Tcl hooks |
| `scripts/`, `tests/` | our own checks and their inputs |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, design review |
| `runs/` | run table and records |
