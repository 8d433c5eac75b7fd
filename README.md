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

![Routed layout of final-8 after detailed routing, before its ECO, M3 to M7](runs/images/final-8.png)

The design is **not signed off**. It has been taken to a routed GDS at full
size with every unit and all ten SRAMs, and the whole sign-off run has been
made on it in both modes (final-7, `runs/final-5.rst`: every detailed-route
round on the database of commit 08693d5, then the SLVT swap ECO of
`flow/eco_swap.tcl` with `flow/eco_extract.tcl`): SIGNOFF OPEN once the
electrical row is removed. Setup and hold, slew and capacitance, routing,
DRC and LVS pass. The remaining failures stand under their rows in
`signoff/pending`: the clock tree's port-register skew and clock slew and
both throughput goals; the RTL check's register matching failed there too,
and now passes on the new netlist (below).

Commits after 08693d5 change synthesis, the RTL and the tree stage
(`runs/synth-2.rst`, `runs/cts-7-trial.rst`), and then the architecture
for throughput: the next TU is filled and issued while the one before is
still predicted, and the reference array goes into the entries the TU
before does not read (`runs/synth-3.rst`, design review rows R11 and R12).
The 32x32 interval falls from 409 to 307 cycles and the dependent 4x4 from
36 to 33, both still short of their targets. final-8 (`runs/final-8.rst`)
is `make signoff` from an empty build on commit 0e1daf8, whose RTL is that
of 01d8b3f: it met both margins at global routing (setup +3.8 ps, TNS 0,
hold +9.9 ps, no overflow), and the sign-off command's `rtl` check, run
alone on its tree-stage database, passes. Its detailed routing ended with
no violation after every round (3 h 7 min), and it reached the GDS; its
sign-off run had judged 17 checks when the session had to land, with no
verdict: setup passes, but hold misses on one scan hop out of an
early-clocked port register (-14.5 ps at SS, -2.9 ps at FF) and slew on
32 to 71 pins, the worst in a plane 1 reference file (339.8 ps at SS
against 320),
and `scan_in[14]` meets logic unbuffered; lock, bench, coverage, mutants,
equiv, lvs and eight more pass. The picture above is its routed database.
The sign-off figures below still come from final-7, whose RTL is that of
08693d5.

## Targets and results

Figures are from the sign-off run on final-7 (commit d8a2ff0, RTL of 08693d5) unless another run is named; final-5 is the same routing without the swap ECO, and our own checks ran on final-5 only. The bench figures come from the RTL at the head of the repository.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Clock, func at SS | 941 ps, WNS >= 0 | +10.5 ps (+2.7 ps on final-5 before the swap ECO) | final-7 |
| Hold | >= 0 with 8 ps uncertainty | passes at SS, TT and FF, worst +2.2 ps at FF | final-7 |
| Scan shift at 200 MHz | setup and hold >= 0 | passes | final-7 |
| Bench against the model | bit-exact, all runs | every run passes on the RTL at the head (12 runs); on final-7 the 11 runs of its time passed on the RTL, the synthesized and the final netlist | bench at 01d8b3f; final-7 |
| Equivalence, final to synthesized | every register | every register equal | final-7 |
| Netlist against the RTL (`rtl`) | every register, by proof or random cycles | passes on the tree-stage database of final-8; 197 of 54,550 compare points rest on 20,000 random cycles, the rest proved (final-7 failed with 1,182 of 17,689 registers) | final-8 tree stage, `signoff run --only rtl` |
| Coverage | 90% of lines and branches | 99.9% lines (1,498 of 1,500), 99.7% branches (598 of 600) | bench at 01d8b3f |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30 and 19 of 20 caught; both survivors argued equivalent, one proved by `make hazard-equiv` | bench at 01d8b3f |
| 32x32 interval (`bench_tu32_cycles`) | at most 256 cycles | 307 (256 where both arrays fit in a reference file) | bench, 30481e5 |
| Dependent 4x4 (`bench_tu4_dep_cycles`) | at most 14 cycles | 33 | bench, 35bf669 |
| Cells | about 48,000 (planned 96,000) | 126,219 synthesized, 138,189 placed at the end without taps and fill (116,655 logic cells by sign-off's count) on final-7; 130,237 synthesized and 141,888 after global routing on final-8 | final-7; final-8 (`make cells` on its global-route database) |
| Outline | east-west 1.5 x north-south, 50% start | 290.0 x 193.3 um core, 52.8% at the end (cells and macros) | final-5, floorplan check |
| Scan | 16 balanced chains | 16 chains of 1,084 flops, shift simulation passes on the final database | final-5, scan check |
| Clock gating | throughout | 94.9% of 17,344 flops behind a gate on final-5; 94.5% of 17,409 after global routing on final-8 | final-5, final-8, clock report |
| Port-register skew | sign-off's limit 47.1 ps | 108.2 ps at SS (59 of 971 over), 79.4 ps at TT, 63.9 ps at FF | final-7 |
| Clock slew at TT | at most 60 ps | 115.2 ps, 48 pins over | final-7 |
| Slew and capacitance | Liberty and SDC limits | pass at every corner (final-5 had one scan input at 325.7 ps at SS) | final-7 |
| Pin sides, keep-outs, macro legality, supplies, layers M1 to M7 | floorplan plan | all pass on the final database | final-5, floorplan check |
| Detailed route | no marker | no marker, short or open after round 6 | final-7 |
| DRC | no class beyond a stock block's | no marker beyond the stock classes | final-7 |
| LVS | clean | no short, no open, every port labelled (the kit has no device deck; metal traced to the cells' pins) | final-7 |
| SLVT share | at most 28% of cells | 13.9% on final-5; final-7 has 22 more SLVT cells (19,247); 15.4% after global routing on final-8 | final-5, final-8, cell count |
| No control output unknown after reset | four-state simulation | pass on the RTL | xcheck |
| Static IR drop | 3% per rail | 1.015% on VDD, 0.999% on VSS | final-7 |
| Power | on the workload | 81.41 mW at TT in func | final-7 |

## What is open

* Clock tree. On final-5 the port-register skew fails with 59 of 971
  registers over at SS and the clock slew with 48 pins at TT, about as on
  final-3, so routing to the end did not change them. The late port
  registers are scan chain ends behind clock gates (the worst a plane 0
  reference file entry), and the early ones are registers on port buffers
  in `u_xbus_pipe`. The tree-stage changes after 08693d5 put the chain ends
  on ungated flops and move far leaf drivers onto their sinks
  (`runs/cts-7-trial.rst`, judged at the tree stage only); the early
  registers on port buffers and the clock slew of the residual buffers'
  capture registers are not answered yet.
* rtl: 1,182 registers' next states differed from the RTL on final-5 and
  final-7, from synthesis, which renumbered and moved register-array flops
  and folded constant flops that have no reset. After the changes of
  `runs/synth-2.rst` the check passes on final-8's tree-stage database
  (its `gandera_ipr:rtl` row is removed); it has not run on a final
  database of the new netlist.
* Throughput, size and dependent latency. Both bench figures miss their
  goals (307 and 33 cycles against 256 and 14), the cell count is nearly
  three times the estimate (141,888 after global route on final-8), and
  dependent TUs take 49 to 128 cycles from 8x8 up against the plan's 10.
* The head RTL has not been signed off on a routed database. final-8 met
  both margins at global routing (setup +3.8 ps, TNS 0, hold +9.9 ps, no
  overflow), with hold below the repair's 15 ps margin after 7,066 hold
  buffers at the tree stage; its detailed routing ended clean and the GDS was
  written, but its sign-off run, stopped at landing after 17 checks, fails
  slack (hold on one scan hop, -14.5 ps at SS) and electrical (slew, the worst at a
  plane 1 reference file's inputs; `scan_in[14]` unbuffered); the ECO's
  own report also shows 448.9 ps of slew at the clock pin of
  `u_line_buf[2]`'s SRAM. None traced yet (`runs/final-8.rst`). The whole
  `make signoff` takes about seven hours on this machine, longer than a
  session may run before it lands.
* Two mutants survive, both equivalent (`store_right` stuck at 1 on legal
  streams, and bit 9 of a hazard span end, proved by `make hazard-equiv`).
* Detailed routing needs about 55 GB of memory and swap together; on these
  47 GB machines a 40 GB swap file under `/var/cache` was added by hand for
  final-5 and again for final-8 (router peak 47.8 GB, up to 4 GB of swap).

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
| `make cts`, `make grt`, `make drt1`, `make route`, `make eco`, `make final` | clock tree and its repair; global routing and its repair; detailed routing, every round, its database kept; a continuation on that database (only with `DRT_CONTINUE=1`); the repair on the routed database (the full repair with `ECO=1`, SLVT swaps alone with `ECO=swap`); fill, final report and GDS |
| `make clocks`, `make clocks-bad` | clock gating share and insertion delay at the port registers after the tree, and the same report held to limits it must fail |
| `make xcheck`, `make scan` | four-state reset check, and the scan shift through every chain |
| `make hazard-equiv` | proof that bit 9 of the hazard check's span ends changes nothing, with a stuck-at-1 control that must fail |
| `make handoff` | the hand-off views in `build/handoff`: GDS, LEF abstract, netlist, SPEF, SDC, pin order, and timing models at SS and FF |
| `make signoff` | every stage to GDS, then the sign-off command, our own checks and the hand-off views |

From an empty build the stages took 9 minutes for synthesis, 6 for the
floorplan, 43 for placement, 30 for the tree and 35 for global routing on
final-8 (14 threads; grt-9's took 5, 3, 29, 26 and 24 minutes on the
machine before this one); detailed routing took 187 minutes
(final-8). Fill, the final report
and GDS took 11 minutes and the sign-off run about 34 with `-j 12` on
final-5. `make signoff` runs the sign-off command with `--record`, whose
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
