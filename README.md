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

![Placement density of place-3](runs/images/place-3.png)

The design is **not signed off**. It is placed, clocked and globally
routed at full size with every unit and all ten SRAMs, and the testbench
passes against the bit-exact model. Timing after the clock tree,
throughput and size are open, and the routed database, GDS and the full
sign-off run are not complete (below).

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Clock, func at SS | 941 ps, WNS >= 0 | +4 ps at placement, +0.02 ps after the tree and its repair, -82.4 ps at global route without repair | place-3 9866cec, cts-1 1579fc4, route-1 b254297 |
| Hold at FF | >= 0 with 8 ps uncertainty | -61.6 ps after the tree and 13,154 hold buffers, on scan inputs | cts-1, 1579fc4 |
| Bench against the model | bit-exact, all runs | 10 of 10 runs pass | sign-off bench, a6932ed |
| Coverage | 90% of lines and branches | 99.9% lines, 99.6% branches | sign-off coverage, b254297 |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 18 of 20 caught (test=overlap) | sign-off mutants, a6932ed |
| 32x32 interval (`bench_tu32_cycles`) | at most 256 cycles | 409 | bench workload, e7e2bf5 |
| Dependent 4x4 (`bench_tu4_dep_cycles`) | at most 14 cycles | 36 | bench workload, e7e2bf5 |
| Cells | about 48,000 (planned 96,000) | 126,220 synthesized, 122,629 placed, 133,705 after the tree and hold repair (without taps) | sign-off size, place-3, cts-1 |
| Outline | east-west 1.5 x north-south, 50% start | 290.0 x 193.3 um core, 49.4% | place-3, 9866cec |
| Scan | 16 balanced chains | 16 chains of 1,084 flops, shift simulation passes | place-3, scan check |
| Clock gating | throughout | 94.9% of 17,344 flops behind a gate | cts-1, clock report |
| Insertion delay at port registers | our limit 600 ps | 441 to 511 ps | cts-1, clock report |
| Pin sides, keep-outs, macro legality, supplies, layers M1 to M7 | floorplan plan | all pass | place-3, floorplan check |
| Global route | no overflow | no overflow on M2 to M7 | route-1, b254297 |
| SLVT share | at most 28% of cells | 15.1% | place-3, cell count |
| No control output unknown after reset | four-state simulation | pass on the RTL | xcheck, e7e2bf5 |
| Detailed route | no marker | stopped in round 2, 51,645 markers after round 1, two thirds on M2 | route-1, b254297 |
| GDS, DRC, LVS, IR drop, routed timing, power | see the specification | not run | |

## What is open

* Timing after the tree. The tree builder balances the 399 clock gates'
  branches against the ungated registers coarsely (334 ps of setup skew in
  the flow's report), and chains stitched by location cross from one to the
  other, so hold on scan inputs stays at -62 ps at FF. Setup at global route
  is -82 ps with no repair. The fix is to stitch chains within a range of
  clock arrival and balance the gated branches, then repair by ECO on the
  routed database.
* Throughput. Both bench figures miss their goals, since the dependent path
  goes through the neighbour stores rather than a write-back port into the
  reference fill, and the next 32x32 array does not yet land in the entries
  that the current TU frees first.
* Size. The design has 126,220 synthesized cells, within sign-off's 1.5
  times the planned 96,000 but over the plan, and two and a half times the
  estimate of about 48,000.
* Latency of dependent TUs from 8x8 up, measured at 52 to 128 cycles against
  the plan's 10-cycle budget. Two mutants survive, one that only delays fill
  writes and one equivalent on legal streams.
* Detailed routing. The first run packed M2 (42% of its tracks at global
  route against 9% on M5) and left 51,645 markers after its first round of
  51 minutes. It was stopped in the second round, so there is no routed
  database, GDS, IR drop, DRC, LVS or full sign-off run yet.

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
| `make cts`, `make route`, `make final` | clock tree and its repair, global and detailed routing, fill, final report and GDS |
| `make clocks`, `make clocks-bad` | clock gating share and insertion delay at the port registers after the tree, and the same report held to limits it must fail |
| `make xcheck`, `make scan` | four-state reset check, and the scan shift through every chain |
| `make signoff` | every stage to GDS, then the sign-off command and our own checks |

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
