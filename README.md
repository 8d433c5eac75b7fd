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

![Routed layout of final-3, M3 to M7](runs/images/final-3.png)

The design is **not signed off**. It has been taken to a GDS at full size
with every unit and all ten SRAMs, and the whole sign-off run has been made
on it in both modes (final-3, `runs/final-3.rst`, flow of commit 7d53038,
sign-off configuration of 7ce9d66): SIGNOFF OPEN, 20 checks pass, and every
failure stands under its row in `signoff/pending`. Hold passes at every
corner. The routing is the detailed router's first round only, so the
router, DRC and LVS fail; setup misses by 5.8 ps on one endpoint, and the
clock tree still misses the port-register skew and clock slew limits.

## Targets and results

Figures are from the sign-off run on final-3 unless another run is named.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Clock, func at SS | 941 ps, WNS >= 0 | -5.8 ps, 1 of 36,104 endpoints; the swap ECO (final-4, not the default) read +10.3 ps by the flow's timing and passed at sign-off | final-3 |
| Hold | >= 0 with 8 ps uncertainty | passes at SS, TT and FF, worst +4.3 ps | final-3 |
| Scan shift at 200 MHz | setup and hold >= 0 | passes | final-3 |
| Bench against the model | bit-exact, all runs | every run passes on the RTL, the synthesized and the final netlist (11 runs) | final-3 |
| Equivalence, final to synthesized | every register | every register equal | final-3 |
| Coverage | 90% of lines and branches | 99.9% lines, 99.6% branches | final-3 |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20 caught | final-3 |
| 32x32 interval (`bench_tu32_cycles`) | at most 256 cycles | 409 | final-3 |
| Dependent 4x4 (`bench_tu4_dep_cycles`) | at most 14 cycles | 36 | final-3 |
| Cells | about 48,000 (planned 96,000) | 126,219 synthesized, 138,189 placed at the end without taps and fill (116,655 logic cells by sign-off's count) | final-3 |
| Outline | east-west 1.5 x north-south, 50% start | 290.0 x 193.3 um core, 52.8% at the end (cells and macros) | final-3, floorplan check |
| Scan | 16 balanced chains | 16 chains of 1,084 flops, shift simulation passes on the final database | final-3, scan check |
| Clock gating | throughout | 94.9% of 17,344 flops behind a gate | final-3, clock report |
| Port-register skew | sign-off's limit 47.1 ps | 108.4 ps at SS (58 of 971 over), 80.0 ps at TT, 64.8 ps at FF | final-3 |
| Clock slew at TT | at most 60 ps | 119.6 ps, 48 pins over | final-3 |
| Slew and capacitance | Liberty and SDC limits | 5 pins over 320 ps at SS (worst 324.6 ps), 23 at FF (328.7 ps); capacitance passes | final-3 |
| Pin sides, keep-outs, macro legality, supplies, layers M1 to M7 | floorplan plan | all pass on the final database | final-3, floorplan check |
| Detailed route | no marker | 20,302 router markers after the first round (M2 end-of-line keep-outs 10,617) | final-3 |
| DRC | no class beyond a stock block's | 763 markers | final-3 |
| LVS | clean | 1,420 shorts, no open | final-3 |
| SLVT share | at most 28% of cells | 13.9% | final-3, cell count |
| No control output unknown after reset | four-state simulation | pass on the RTL | xcheck, final-3 |
| Static IR drop | 3% per rail | 1.015% on VDD, 0.999% on VSS (the flow's own analysis, with its default sources, read 5.33%) | final-3 |
| Power | on the workload | 81.43 mW at TT in func | final-3 |

## What is open

* Detailed routing. The router's first round (25 minutes on 12 threads on
  the present machine) leaves about 20,300 markers, so the router, DRC and
  LVS fail. A run of every round was killed for memory 10 minutes into the
  second round (49.0 GB against the machine's 47 GB), so `DRT_FIRST_ITERATIONS`
  stays at 0. The continuation on the first round's database
  (`DRT_CONTINUE=1`, with `flow/drt_edges.tcl` against DRT-1231) has not
  run to its end.
* Clock tree. On final-3 the port-register skew fails with 58 of 971
  registers over at SS (388 on final-2) and the clock slew with 48 pins
  (157). The registers still over are port registers behind clock gates,
  which `flow/port_clock.tcl` leaves on their gates' trees; they arrive
  late against the mean.
* Timing. Setup misses by 5.8 ps on one endpoint. `ECO=swap`
  (`flow/eco_swap.tcl`) makes the cells on that path SLVT and met setup
  (final-4), but sign-off found 24 database shapes missing from that run's
  GDS and about 3,100 more M2 and M3 corner-spacing markers, which is not
  understood, so the swap ECO is not the default.
* Slew. 5 pins at SS and 23 at FF are up to 3% over the 320 ps limit.
* rtl: 1,182 registers' next states differ from the RTL. The floorplan
  netlist gives the same figure, so it comes from synthesis; the cause is
  not found (the pending row gives the classes).
* Throughput, size and dependent latency. Both bench figures miss their
  goals, the cell count is two and a half times the estimate, and dependent
  TUs take 52 to 128 cycles from 8x8 up against the plan's 10.
* One mutant survives (`store_right` stuck at 1, equivalent on legal
  streams).

`signoff/pending` lists each open item with its figure.

## Tools

The project needs the installed `signoff` command (the sign-off, which
judges the design and builds nothing), OpenROAD-flow-scripts with OpenROAD
and Yosys, Verilator 5, Icarus Verilog 13, KLayout and the ASAP7 kit, as
found on this machine.

## Use

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: lock, design, bench, coverage and mutants, the flow through placement, the early sign-off run, the floorplan check and the cell count |
| `signoff run signoff/gandera_ipr.toml --only lock,design,bench` | the testbench against the model |
| `make place` | synthesis, floorplan, power grid, scan swap, placement and chain stitching |
| `make check`, `make check-bad` | floorplan and scan targets on the placed design, and the same check on a bad input |
| `make cts`, `make grt`, `make drt1`, `make route`, `make eco`, `make final` | clock tree and its repair; global routing and its repair; the first round of detailed routing, its database kept; the rest of detailed routing on it (only with `DRT_CONTINUE=1`); the repair on the routed database (the full repair with `ECO=1`, SLVT swaps alone with `ECO=swap`); fill, final report and GDS |
| `make clocks`, `make clocks-bad` | clock gating share and insertion delay at the port registers after the tree, and the same report held to limits it must fail |
| `make xcheck`, `make scan` | four-state reset check, and the scan shift through every chain |
| `make handoff` | the hand-off views in `build/handoff`: GDS, LEF abstract, netlist, SPEF, SDC, pin order, and timing models at SS and FF |
| `make signoff` | every stage to GDS, then the sign-off command, our own checks and the hand-off views |

From an empty build on this machine (12 threads) the stages take about
5 minutes for synthesis, 2 for the floorplan, 26 for placement, 22 for the
tree, 31 for global routing, 28 for the first round of detailed routing and
8 for the final report and GDS; the sign-off run then takes about 32 minutes
with `-j 12` (final-3). Earlier machines took about twice as long.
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
