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

The design is **not signed off**. The RTL at the head mends four faults
found after final-10: a top-of-row TU that could wait for ever for a corner
sample, a reset with one link 8 or more pictures ahead that paired the
wrong pictures, link readies that still took a transfer at the first edge
in reset, and a one-cycle gap inside a TU. That RTL (last changed at
95aa625) passes the bench, coverage, mutants and the four-state check, and
grt-10 (`runs/grt-10.rst`) took it from an empty build through synthesis,
placement, the tree stage and global routing with its repairs (no
overflow, 143,298 cells, setup -0.49 ps and hold -14.7 ps on global-route
parasitics), and then through every detailed-route round, which ended with
no marker after 2 h 6 min. The fix ECO, which mends such hold endpoints on
the routed database, has not run on it, and no full sign-off run or
hand-off views exist for the head RTL, because `make signoff` from an
empty build takes about 10 h here, longer than a session.

The last sign-off verdict is final-10's (`runs/final-10.rst`), on the RTL
of 01d8b3f, before the four mends: `SIGNOFF OPEN gandera_ipr (not signed
off): 27 passed; open: goals`. Every check passed there, and the
specification's two throughput goals stayed open. final-10 took final-8's
routed database (`make signoff` from an empty build on 0e1daf8) through
the fix ECO at commit 46605a1 (`ECO=fix`, `flow/eco_fix.tcl`: delay cells
at the hold endpoints within 10 ps, split loads for slew, a buffer for a
bare scan input, and the wires of nets that reach a pin across a router
worker's edge removed before routing, `flow/drt_edges.tcl`). Its layout
figures in the table below describe that older RTL.

## Targets and results

Each row names its run. final-10 is the layout of the RTL of 01d8b3f.
The bench, coverage, mutant and throughput figures are from the RTL and
bench at the head, and grt-10 is the head RTL at global routing.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Clock, func at SS | 941 ps, WNS >= 0 | estimate, since the SRAMs have a typical view only, derated by 10%: +10.06 ps (+11.0 on final-8 before its fix ECO); head RTL after the repair at global routing -0.49 ps | final-10; grt-10 |
| Hold | >= 0 with 8 ps uncertainty | estimate (SRAMs as above): +7.5 ps at FF, +11.0 ps at SS, +11.4 ps at TT (final-8: -14.5 ps at SS on one scan hop); head RTL after the repair at global routing -14.7 ps | final-10; grt-10 |
| Scan shift at 200 MHz | setup and hold >= 0 | setup +2,541 ps at SS; hold as in func | final-10 |
| Bench against the model | bit-exact, all runs | every run passes on the RTL at the head (12 runs) and on grt-10's synthesized netlist of it (gatesim, 12 runs from four starts each); the final netlist does not exist yet (final-10's passed on the RTL of 01d8b3f) | bench at the head; `signoff run --only gatesim` at 45e4a99 on grt-10; final-10 |
| Equivalence, final to synthesized | every register | every register equal | final-10 |
| Netlist against the RTL (`rtl`) | every register, by proof or random cycles | passes; 199 of 17,773 registers rest on random cycles, the rest proved | final-10 |
| Coverage | 90% of lines and branches | 99.9% lines (1,527 of 1,529), 99.7% branches (610 of 612) | bench at 29021d1 |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30 and 19 of 20 caught; both survivors argued equivalent, one proved by `make hazard-equiv` | bench at 29021d1 |
| 32x32 interval (`bench_tu32_cycles`) | at most 256 cycles | 374 in a picture exactly 32 wide (the worst of 2,450 pairs tried there); 326 elsewhere (the worst of all 751,425 mode pairs in mid-row, and of the samples at other placements); 256 only where both arrays fit in a reference file | `make pairs` (`runs/pairs-1.rst`) and the bench workload, head RTL |
| Dependent 4x4 (`bench_tu4_dep_cycles`) | at most 14 cycles | 33, the worst that the sweep finds | `make pairs` and the bench workload, head RTL |
| Dependent latency, last residual row at the port to the first row of the TU that reads its edge | at most 10 cycles | 34, 53, 82 and 134 cycles for 4x4 to 32x32, with the first TU's residuals arriving last | `make pairs` and the bench workload, head RTL |
| No transfer while the logic behind a port is in reset | readies and `rec_valid` low at every edge in reset | low from E+2 through H+1, readies high again at H+2, in every bench run | bench at the head |
| Cells | about 48,000 (planned 96,000) | head RTL: 131,735 synthesized, 143,298 after global routing without taps and fill; final-10: 130,237 synthesized, 141,911 at the end | grt-10; final-10, `make cells` |
| Outline | east-west 1.5 x north-south, 50% start | 293.22 x 195.48 um core, 52.4% at the end (cells and macros) | final-10, floorplan check |
| Scan | 16 balanced chains | 16 chains of 1,088 and 1,089 flops, and the shift simulation flushes every chain of the final netlist (final-10); the head RTL's 17,613 flops in 16 chains of 1,100 and 1,101 (grt-10, not flushed) | final-10, scan check; grt-10 |
| Clock gating | throughout | 94.5% of 17,409 flops behind a gate | final-10, clock report |
| Port-register skew | sign-off's limit 47.05 ps | 46.8 ps at SS (0 of 963 over), 33.3 ps at TT, 26.0 ps at FF | final-10 |
| Clock slew at TT | at most 60 ps | 56.0 ps, 0 of 17,409 register clock pins over | final-10 |
| Slew and capacitance | Liberty and SDC limits | 0 pins over at every corner (worst 310.3 ps at SS); capacitance passes; every input port buffered | final-10 |
| Pin sides, keep-outs, macro legality, supplies, layers M1 to M7 | floorplan plan | all pass on the final database | final-10, floorplan check |
| Detailed route | no marker | no marker after round 6 of the fix ECO's route; routing check: 0 opens, 0 shorts (final-10); head RTL: no marker after the last round, 2 h 6 min (grt-10) | final-10; grt-10 |
| DRC | no class beyond a stock block's | passes | final-10 |
| LVS | clean | no short, no open, every port labelled (the kit has no device deck; metal traced to the cells' pins) | final-10 |
| SLVT share | at most 28% of cells | 15.4% (21,849 of 141,911) | final-10, cell count |
| No control output unknown after reset | four-state simulation | pass on the RTL at the head | xcheck |
| Static IR drop | 3% per rail | estimate, on the specification's estimated SRAM powers from abstract models (3.0 mW a 256x128, 1.2 mW a 128x64): 1.060% on VDD, 1.023% on VSS | final-10 |
| Power | on the workload | 83.85 mW at TT in func | final-10 |

## What is open

* The head RTL has no full sign-off run or hand-off views, and the
  gate-level bench has run only on its synthesized netlist. grt-10 reached
  a routed database with no marker; the fix ECO, the final report, the
  full sign-off run, our own checks on the final database and `make
  handoff` (which now writes the func and shift constraints as
  sign-off reads them) have not run on it. The table's layout figures are
  final-10's, of the RTL before the mends.
* No clean `make signoff` with `ECO=fix` the default has run. It takes
  about 11 h on this machine (8 h to the swap ECO, 3 h 34 min for the fix
  ECO, whose route redoes a fifth of the nets), longer than a session.
* Throughput, size and dependent latency. In the pair sweep two
  independent 32x32 TUs take up to 326 cycles, and 374 in a picture exactly
  32 wide, where a top-of-row TU waits for the whole write-back of the TU
  above it; a dependent 4x4 takes 33 cycles (goals 256 and 14). From the
  last residual beat at the port to the first beat of the next TU that reads
  its edge takes 34, 53, 82 and 134 cycles for 4x4 to 32x32 against 10. The
  cell count is nearly three times the estimate.
* A second reset before the first picture-number comparison after a reset
  can leave the links more than 7 pictures apart when the pictures are
  small, and the tile then pairs pictures 16 apart. The interface document
  states it; the tile does not prevent it.
* After an output stall inside a TU the residual path can drop `rsd_valid`
  for about three cycles, where the head beat went into the word register
  (28 such cycles in the `stall` run). The interface promises consecutive
  beats only while `rec_ready` stays high, and the bench judges only TUs
  that no stall touched.
* Two mutants survive, both equivalent (`store_right` stuck at 1 on legal
  streams, and bit 9 of a hazard span end, proved by `make hazard-equiv`).
* Margins on final-10 were thin: port-register skew 46.8 ps at SS against
  47.05, setup +10.1 ps, hold +7.5 ps at FF. The scan restitch still makes
  hops from early-clocked port registers to gated flops, which the fix ECO
  mends with delay cells.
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
| `bash .ci/run` | the test command: lock, design, bench, coverage and mutants, the quick pair sweep, the flow through placement, the early sign-off run, the floorplan check and the cell count |
| `signoff run signoff/gandera_ipr.toml --only lock,design,bench` | the testbench against the model |
| `make place` | synthesis, floorplan, power grid, scan swap, placement and chain stitching |
| `make check`, `make check-bad` | floorplan and scan targets on the placed design, and the same check on a bad input |
| `make cts`, `make grt`, `make drt1`, `make route`, `make eco`, `make final` | clock tree and its repair; global routing and its repair; detailed routing, every round, its database kept; a continuation on that database (only with `DRT_CONTINUE=1`); the repair on the routed database (by default `ECO=fix`: SLVT swaps, then delay cells at the hold endpoints within 10 ps, split loads on the nets whose slew comes within 3% of the limit and a buffer for a bare input port, and the changed nets and those that reach a pin across a router worker's edge routed again, `runs/final-10.rst`; `ECO=swap` the swaps alone; the full repair with `ECO=1`); fill, final report and GDS |
| `make clocks`, `make clocks-bad` | clock gating share and insertion delay at the port registers after the tree, and the same report held to limits it must fail |
| `make xcheck`, `make scan` | four-state reset check, and the scan shift through every chain |
| `make hazard-equiv` | proof that bit 9 of the hazard check's span ends changes nothing, with a stuck-at-1 control that must fail |
| `make handoff` | the hand-off views in `build/handoff`: GDS, LEF abstract, netlist, SPEF, the func and shift SDC as sign-off reads them, pin order, and timing models at SS and FF |
| `make pairs` | the interval and latency sweep over TU pairs, every pair of modes in mid-row (`tests/pairs`, about 23 minutes at 4 jobs); `PAIRS_QUICK=1` runs a sample of 7,598 pairs, and `tests/cases/pairs_malformed.txt` as `PAIRS_CASES` must fail |
| `make signoff` | every stage to GDS, then the sign-off command, our own checks and the hand-off views |

From an empty build the stages took 9 minutes for synthesis, 6 for the
floorplan, 43 for placement, 30 for the tree and 35 for global routing on
final-8 (14 threads), and 6, 3, 30, 31 and 37 minutes on grt-10 (10
threads). On final-8 detailed routing took 187 minutes, the swap ECO and
fill 4, the final report and GDS 16, the sign-off run 58 with `-j 12`, and
our own checks and the hand-off views about 12; the fix ECO that is now
the default took 214 minutes on final-10. `make signoff` runs the sign-off
command with `--record`, whose `record` check compares the run's figures
with `runs/signoff.csv`, the main figures of the last full run (final-10).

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
