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

![Routed layout of final-10 after its fix ECO, M3 to M7](runs/images/final-10.png)

The design is **not signed off**: the sign-off command says `SIGNOFF OPEN
gandera_ipr (not signed off): 27 passed; open: goals`. Every check passes;
what stays open is the specification's two throughput goals (307 and 33
cycles against 256 and 14), under their pending rows.

That verdict is final-10's (`runs/final-10.rst`). final-8
(`runs/final-8.rst`) is `make signoff` from an empty build on commit
0e1daf8, whose RTL is that of 01d8b3f, the head RTL: the throughput
architecture of `runs/synth-3.rst` (design review rows R11 and R12) with
the synthesis and tree-stage changes of `runs/synth-2.rst` and
`runs/cts-7-trial.rst`, taken at full size with every unit and all ten
SRAMs to a routed database (detailed routing clean after every round, 3 h
7 min). Its swap ECO left one hold hop (-14.5 ps at SS), slew on three
high-fanout nets and a bare `scan_in[14]`, so its sign-off run failed on
slack and electrical. final-10 took final-8's routed database, in the same
build, through the fix ECO at commit 46605a1 (`ECO=fix`, `flow/eco_fix.tcl`:
18 delay cells at the hold endpoints within 10 ps, four nets split for
slew, a buffer for `scan_in[14]`, and the wires of 29,350 nets that reach a
pin across a router worker's edge removed before routing,
`flow/drt_edges.tcl`); its detailed route ended with no marker after 3 h
12 min, and `make signoff ECO=fix NUM_CORES=14` did fill, GDS, the
sign-off run, our own checks and the hand-off views. Setup +10.1 ps at
SS, hold +7.5 ps at FF, no slew over the limit, routing, DRC, LVS, power
and IR drop pass, and our own checks pass on the final database.

`ECO=fix` is now the flow's default. No `make signoff` from a clean
checkout has run with it: final-10's stages before the ECO come from
final-8's build (the same inputs), and a clean run takes about 11 h on this
machine, longer than a session.

## Targets and results

Figures are from final-10 (final-8's routed database through `make
signoff ECO=fix NUM_CORES=14` at commit 46605a1, RTL of 01d8b3f) unless
another run is named. The bench figures come from the RTL at the head of
the repository.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Clock, func at SS | 941 ps, WNS >= 0 | estimate, since the SRAMs have a typical view only, derated by 10%: +10.06 ps (+11.0 on final-8 before its fix ECO) | final-10 |
| Hold | >= 0 with 8 ps uncertainty | estimate (SRAMs as above): +7.5 ps at FF, +11.0 ps at SS, +11.4 ps at TT (final-8: -14.5 ps at SS on one scan hop) | final-10 |
| Scan shift at 200 MHz | setup and hold >= 0 | setup +2,541 ps at SS; hold as in func | final-10 |
| Bench against the model | bit-exact, all runs | every run passes on the RTL at the head (12 runs), and on the synthesized and the final netlist (gatesim, 24 runs) | bench at 01d8b3f; final-10 |
| Equivalence, final to synthesized | every register | every register equal | final-10 |
| Netlist against the RTL (`rtl`) | every register, by proof or random cycles | passes; 199 of 17,773 registers rest on random cycles, the rest proved | final-10 |
| Coverage | 90% of lines and branches | 99.9% lines (1,498 of 1,500), 99.7% branches (598 of 600) | bench at 01d8b3f |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30 and 19 of 20 caught; both survivors argued equivalent, one proved by `make hazard-equiv` | bench at 01d8b3f, final-8 |
| 32x32 interval (`bench_tu32_cycles`) | at most 256 cycles | 307 (256 where both arrays fit in a reference file) | bench, 30481e5 |
| Dependent 4x4 (`bench_tu4_dep_cycles`) | at most 14 cycles | 33 | bench, 35bf669 |
| Cells | about 48,000 (planned 96,000) | 130,237 synthesized, 141,911 placed at the end without taps and fill (141,888 on final-8 before the fix ECO) | final-10, `make cells` |
| Outline | east-west 1.5 x north-south, 50% start | 293.22 x 195.48 um core, 52.4% at the end (cells and macros) | final-10, floorplan check |
| Scan | 16 balanced chains | 16 chains of 1,088 and 1,089 flops; the shift simulation flushes every chain of the final netlist | final-10, scan check |
| Clock gating | throughout | 94.5% of 17,409 flops behind a gate | final-10, clock report |
| Port-register skew | sign-off's limit 47.05 ps | 46.8 ps at SS (0 of 963 over), 33.3 ps at TT, 26.0 ps at FF | final-10 |
| Clock slew at TT | at most 60 ps | 56.0 ps, 0 of 17,409 register clock pins over | final-10 |
| Slew and capacitance | Liberty and SDC limits | 0 pins over at every corner (worst 310.3 ps at SS); capacitance passes; every input port buffered | final-10 |
| Pin sides, keep-outs, macro legality, supplies, layers M1 to M7 | floorplan plan | all pass on the final database | final-10, floorplan check |
| Detailed route | no marker | no marker after round 6 of the fix ECO's route; routing check: 0 opens, 0 shorts | final-10 |
| DRC | no class beyond a stock block's | passes | final-10 |
| LVS | clean | no short, no open, every port labelled (the kit has no device deck; metal traced to the cells' pins) | final-10 |
| SLVT share | at most 28% of cells | 15.4% (21,849 of 141,911) | final-10, cell count |
| No control output unknown after reset | four-state simulation | pass on the RTL | xcheck |
| Static IR drop | 3% per rail | estimate, on the specification's estimated SRAM powers from abstract models (3.0 mW a 256x128, 1.2 mW a 128x64): 1.060% on VDD, 1.023% on VSS | final-10 |
| Power | on the workload | 83.85 mW at TT in func | final-10 |

## What is open

* Throughput, size and dependent latency. Both bench figures miss their
  goals (307 and 33 cycles against 256 and 14), the cell count is nearly
  three times the estimate (141,911 placed on final-10), and dependent TUs
  take 49 to 128 cycles from 8x8 up against the plan's 10.
* Two mutants survive, both equivalent (`store_right` stuck at 1 on legal
  streams, and bit 9 of a hazard span end, proved by `make hazard-equiv`).
* No clean `make signoff` with `ECO=fix` the default has run. final-10's
  stages up to detailed routing are final-8's (inputs unchanged); a clean
  run at 14 threads should give the same routed database, but that is not
  shown. It would take about 11 h on this machine (8 h to the swap ECO,
  3 h 34 min for the fix ECO, whose route redoes 29,350 nets), longer than
  a session.
* Margins are thin: port-register skew is 46.8 ps at SS against 47.05,
  setup +10.1 ps, hold +7.5 ps at FF. The scan hop that failed hold on
  final-8 (a port register clocked early by `port_clock` feeding a gated
  flop's scan input) is mended by a delay cell; the scan restitch still
  makes such hops. The slew misses of final-8 lay along three nets with 49
  to 113 loads that pass the flow's own repair at global routing; the fix
  ECO splits them after routing, and the tree and routing stages
  themselves are unchanged.
* The clock pin of `u_line_buf[2]`'s SRAM saw 442.7 ps of slew by the ECO
  session's own timing on final-8 (131 um of wire from its buffer beside
  the tree); sign-off's clocks check counts register clock pins only and
  its slew item does not name it. Not repaired and not measured again on
  final-10.
* The fix ECO's route costs as much as a full detailed route (3 h 12 min,
  47.8 GB of memory with swap beside it), since its first three rounds
  route a fifth of the nets against fixed wiring.
* The whole `make signoff` from an empty build takes about eleven hours on
  this machine now. Detailed routing needs about 55 GB of memory and swap
  together; on these 47 GB machines a 40 GB swap file under `/var/cache`
  was added by hand (router peak 47.8 GB on final-8 and final-10, up to
  14 GB of swap).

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
| `bash .ci/run` | the test command: lock, design, bench, coverage and mutants, the flow through placement, the early sign-off run, the floorplan check and the cell count |
| `signoff run signoff/gandera_ipr.toml --only lock,design,bench` | the testbench against the model |
| `make place` | synthesis, floorplan, power grid, scan swap, placement and chain stitching |
| `make check`, `make check-bad` | floorplan and scan targets on the placed design, and the same check on a bad input |
| `make cts`, `make grt`, `make drt1`, `make route`, `make eco`, `make final` | clock tree and its repair; global routing and its repair; detailed routing, every round, its database kept; a continuation on that database (only with `DRT_CONTINUE=1`); the repair on the routed database (by default `ECO=fix`: SLVT swaps, then delay cells at the hold endpoints within 10 ps, split loads on the nets whose slew comes within 3% of the limit and a buffer for a bare input port, and the changed nets and those that reach a pin across a router worker's edge routed again, `runs/final-10.rst`; `ECO=swap` the swaps alone; the full repair with `ECO=1`); fill, final report and GDS |
| `make clocks`, `make clocks-bad` | clock gating share and insertion delay at the port registers after the tree, and the same report held to limits it must fail |
| `make xcheck`, `make scan` | four-state reset check, and the scan shift through every chain |
| `make hazard-equiv` | proof that bit 9 of the hazard check's span ends changes nothing, with a stuck-at-1 control that must fail |
| `make handoff` | the hand-off views in `build/handoff`: GDS, LEF abstract, netlist, SPEF, SDC, pin order, and timing models at SS and FF |
| `make signoff` | every stage to GDS, then the sign-off command, our own checks and the hand-off views |

From an empty build the stages took 9 minutes for synthesis, 6 for the
floorplan, 43 for placement, 30 for the tree and 35 for global routing on
final-8 (14 threads; grt-9's took 5, 3, 29, 26 and 24 minutes on the
machine before this one); detailed routing took 187 minutes, the swap ECO
and fill 4 (the fix ECO that is now the default took 214 minutes on final-10), the final report and GDS 16, the sign-off run 58 with `-j 12`,
and our own checks and the hand-off views about 12 (final-8). `make signoff` runs the sign-off command with `--record`, whose
`record` check compares the run's figures with `runs/signoff.csv`.
`runs/signoff.csv` holds the main figures of the last full run, written by
`signoff run signoff/gandera_ipr.toml --record`.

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
