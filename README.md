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

![Routed layout of final-1, M3 to M7](runs/images/final-1.png)

The design is **not signed off**. It has been taken to a GDS at full size
with every unit and all ten SRAMs, and the whole sign-off run has been made
on it in both modes (final-1, whose commits `runs/final-1.rst` gives): 15 checks pass, and the
failures are listed below and in `signoff/pending`. The routing is the
detailed router's first round only, and the tree stage's scan restitch
broke one multiplier input, which the sign-off's equivalence check found.
That fault is fixed in the scripts (commit e5628f4) but the routed database
has not been rebuilt with the fix.

## Targets and results

Figures are from the sign-off run on final-1 unless another run is named.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Clock, func at SS | 941 ps, WNS >= 0 | -20.9 ps, 7 of 36,104 endpoints, -84.1 ps in all (TT +190.7 ps, FF +292.4 ps) | final-1 |
| Hold at FF | >= 0 with 8 ps uncertainty | -4.0 ps, 5 endpoints, -10.7 ps in all (SS +3.5 ps, TT +5.9 ps) | final-1 |
| Scan shift at 200 MHz | setup and hold >= 0 | setup +2,576.6 ps at SS, hold as func | final-1 |
| Bench against the model | bit-exact, all runs | 10 of 10 on the RTL and on the synthesized netlist; every run fails on the final netlist (restitch fault) | final-1 |
| Equivalence, final to synthesized | every register | 15 of 17,344 registers differ (restitch fault); passes on place-3 with the fixed restitch | final-1; scratch check, e5628f4 |
| Coverage | 90% of lines and branches | 99.9% lines, 99.6% branches | final-1 |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 18 of 20 caught | final-1 |
| 32x32 interval (`bench_tu32_cycles`) | at most 256 cycles | 409 | final-1 |
| Dependent 4x4 (`bench_tu4_dep_cycles`) | at most 14 cycles | 36 | final-1 |
| Cells | about 48,000 (planned 96,000) | 126,219 synthesized, 137,209 placed at the end without taps and fill (116,655 logic cells by sign-off's count) | final-1 |
| Outline | east-west 1.5 x north-south, 50% start | 290.0 x 193.3 um core, 52.6% at the end (cells and macros) | final-1, floorplan check |
| Scan | 16 balanced chains | 16 chains of 1,084 flops, shift simulation passes on the final database | final-1, scan check |
| Clock gating | throughout | 94.9% of 17,344 flops behind a gate | cts-3, clock report |
| Port-register skew | sign-off's limit 47.1 ps | 96.1 ps at SS, 62.8 ps at TT, 48.7 ps at FF | final-1 |
| Clock slew at TT | at most 60 ps | 259 ps on 190 transpose FIFO clock pins | final-1 |
| Slew and capacitance | Liberty and SDC limits | 20 pins over 320 ps at SS (worst 347 ps); capacitance passes | final-1 |
| Pin sides, keep-outs, macro legality, supplies, layers M1 to M7 | floorplan plan | all pass on the final database | final-1, floorplan check |
| Detailed route | no marker | 20,820 router markers after the first round (M2 end-of-line keep-outs 11,040) | final-1 |
| DRC | no class beyond a stock block's | 731 markers in 120 of 600 windows | final-1 |
| LVS | clean | 1,441 shorts, no open | final-1 |
| SLVT share | at most 28% of cells | 14.8% | final-1, cell count |
| No control output unknown after reset | four-state simulation | pass on the RTL | xcheck, final-1 |
| Static IR drop | 3% per rail | not measured by sign-off (no workload on the final netlist); the flow's own analysis read 5.23% on VDD | final-1 |
| Power | on the workload | not measured (as IR drop) | final-1 |

## What is open

* Function of the final netlist. The tree stage's scan restitch moved the
  buffer towards `scan_out[14]` onto the chain's new last flop, and placement's
  repair had put five gates of the plane 1 lane 3 multiplier behind that
  buffer. Equivalence and every gate-level run on the final netlist fail,
  and power and IR drop could not be measured. `flow/scan_restitch.tcl` now
  gives each `scan_out` port a buffer of its own; on the placed database it
  passes equivalence, structure and the scan shift, and the tree stage run
  again with it (cts-4, commit e5628f4) passes equivalence. Global and
  detailed routing and the final stage must run again.
* Detailed routing. The router's first round (75 minutes on 12 threads)
  leaves 20,820 markers, so DRC and LVS fail. Continued on that database the
  router stops in its first round with DRT-1231, because some nets reach a
  pin across a worker's edge from the pin's access point.
  `flow/drt_edges.tcl` removes the wires of those 28,209 nets first; with it
  the continuation ran 20% of its first round without the error before it
  was stopped for memory. Until it has run to the end, `DRT_CONTINUE=0`
  (the default) takes the first round's database as it is, and the ECO is
  off for the same reason.
* Timing. Setup misses by 20.9 ps on 7 endpoints and hold by 4.0 ps on 5;
  port-register skew and the transpose FIFO's clock slew fail.
  `flow/regs_branch.tcl`, which trims the register branch's delay chain, is
  now in the tree stage and has not run in the flow yet.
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
13 minutes for synthesis, 47 for placement, 62 for the tree, 55 for global
routing, 75 for the first round of detailed routing and 17 for the final
report and GDS; the sign-off run then takes about 65 minutes with `-j 8`.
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
