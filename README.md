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

![Routed layout of final-2, M3 to M7](runs/images/final-2.png)

The design is **not signed off**. It has been taken to a GDS at full size
with every unit and all ten SRAMs, and the whole sign-off run has been made
on it in both modes (final-2, whose commits `runs/final-2.rst` gives): 16
checks pass, and equivalence, the gate-level bench, power and static IR
drop pass every item. The routing is the detailed router's first round
only, so the router, DRC and LVS fail; setup and hold miss by a few
picoseconds, and the clock tree misses the port-register skew and the
clock slew limits.

## Targets and results

Figures are from the sign-off run on final-2 unless another run is named.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Clock, func at SS | 941 ps, WNS >= 0 | -3.4 ps, 2 of 36,104 endpoints, -5.6 ps in all (TT +224.0 ps, FF +292.9 ps) | final-2 |
| Hold at FF | >= 0 with 8 ps uncertainty | -7.8 ps, 4 endpoints, -17.5 ps in all (TT -2.8 ps, SS +8.0 ps) | final-2 |
| Scan shift at 200 MHz | setup and hold >= 0 | setup +2,548.9 ps at SS, hold as func | final-2 |
| Bench against the model | bit-exact, all runs | every run passes on the RTL, the synthesized and the final netlist | final-2 |
| Equivalence, final to synthesized | every register | every register equal | final-2 |
| Coverage | 90% of lines and branches | 99.9% lines, 99.6% branches | final-2 |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 18 of 20 caught | final-2 |
| 32x32 interval (`bench_tu32_cycles`) | at most 256 cycles | 409 | final-2 |
| Dependent 4x4 (`bench_tu4_dep_cycles`) | at most 14 cycles | 36 | final-2 |
| Cells | about 48,000 (planned 96,000) | 126,219 synthesized, 137,605 placed at the end without taps and fill (116,655 logic cells by sign-off's count) | final-2 |
| Outline | east-west 1.5 x north-south, 50% start | 290.0 x 193.3 um core, 52.7% at the end (cells and macros) | final-2, floorplan check |
| Scan | 16 balanced chains | 16 chains of 1,084 flops, shift simulation passes on the final database | final-2, scan check |
| Clock gating | throughout | 94.9% of 17,344 flops behind a gate | final-2, clock report |
| Port-register skew | sign-off's limit 47.1 ps | 121.1 ps at SS, 89.6 ps at TT, 73.6 ps at FF | final-2 |
| Clock slew at TT | at most 60 ps | 179.7 ps, 157 pins over | final-2 |
| Slew and capacitance | Liberty and SDC limits | 16 pins over 320 ps at SS (worst 345 ps), 5 at FF (323 ps); capacitance passes | final-2 |
| Pin sides, keep-outs, macro legality, supplies, layers M1 to M7 | floorplan plan | all pass on the final database | final-2, floorplan check |
| Detailed route | no marker | 20,481 router markers after the first round (M2 end-of-line keep-outs 10,665) | final-2 |
| DRC | no class beyond a stock block's | 788 markers in 120 of 600 windows | final-2 |
| LVS | clean | 1,420 shorts, no open | final-2 |
| SLVT share | at most 28% of cells | 14.1% | final-2, cell count |
| No control output unknown after reset | four-state simulation | pass on the RTL | xcheck, final-2 |
| Static IR drop | 3% per rail | 1.02% on VDD, 1.00% on VSS (the flow's own analysis, with its default sources, read 5.35%) | final-2 |
| Power | on the workload | 80.84 mW at TT in func, of which the SRAMs 54.61 mW | final-2 |

## What is open

* Detailed routing. The router's first round (81 minutes on 12 threads)
  leaves about 20,500 markers, so the router, DRC and LVS fail. Continued
  on that database the router stops in its first round with DRT-1231,
  because some nets reach a pin across a worker's edge from the pin's
  access point. `flow/drt_edges.tcl` removes the wires of those 28,209
  nets first; with it the continuation ran 20% of its first round without
  the error before it was stopped for memory. Until it has run to the end,
  `DRT_CONTINUE=0` (the default) takes the first round's database as it
  is, and the ECO is off for the same reason.
* Clock tree. Port-register skew (121.1 ps at SS) and clock slew (179.7 ps
  at TT) fail on final-2. The tree stage of commit 07f87ea moves far
  registers to a nearer leaf, strengthens weak leaf drivers, and gives the
  port register buffers a delay stage after the register branch trim; in
  the flow (cts-5, `runs/cts-5.rst`) it left no ungated port register over
  the limit at SS or FF and 9 clock pins over 60 ps (cts-4: 336 and 391),
  by our own timing with placement parasitics. `flow/chain_ends.tcl`,
  committed after cts-5, also moves the scan chains' first and last
  flops, which sign-off counts as port registers (`runs/cts-5-trial.rst`).
  Global routing on cts-5 met setup (+2.5 ps) and hold (+5.1 ps) after its
  repair (grt-5); detailed routing has not run on it.
* Timing. Setup misses by 3.4 ps on 2 endpoints and hold by 7.8 ps on 4.
* rtl: 1,182 registers' next states differ from the RTL, next to 34 RTL
  registers that synthesis merged; not read further.
* Throughput, size and dependent latency. Both bench figures miss their
  goals, the cell count is two and a half times the estimate, and dependent
  TUs take 52 to 128 cycles from 8x8 up against the plan's 10.
* Two mutants survive (one only delays fill writes, one is equivalent on
  legal streams).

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
| `make cts`, `make grt`, `make drt1`, `make route`, `make eco`, `make final` | clock tree and its repair; global routing and its repair; the first round of detailed routing, its database kept; the rest of detailed routing on it (only with `DRT_CONTINUE=1`); the repair on the routed database (only with `ECO=1`); fill, final report and GDS |
| `make clocks`, `make clocks-bad` | clock gating share and insertion delay at the port registers after the tree, and the same report held to limits it must fail |
| `make xcheck`, `make scan` | four-state reset check, and the scan shift through every chain |
| `make handoff` | the hand-off views in `build/handoff`: GDS, LEF abstract, netlist, SPEF, SDC, pin order, and timing models at SS and FF |
| `make signoff` | every stage to GDS, then the sign-off command, our own checks and the hand-off views |

From an empty build on this machine (12 threads) the stages take about
13 minutes for synthesis, 47 for placement, 50 to 62 for the tree, 46 to 55
for global routing, 75 to 95 for the first round of detailed routing and 18
for the final report and GDS; the sign-off run then takes 65 to 80 minutes
with `-j 8`.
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
