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

The design is **not signed off**. final-8 (`runs/final-8.rst`) is `make
signoff` from an empty build on commit 0e1daf8, whose RTL is that of
01d8b3f, the head RTL: the throughput architecture of `runs/synth-3.rst`
(design review rows R11 and R12) with the synthesis and tree-stage changes
of `runs/synth-2.rst` and `runs/cts-7-trial.rst`. It was taken to a routed
GDS at full size with every unit and all ten SRAMs (detailed routing clean
after every round, 3 h 7 min) and judged whole by the sign-off command in
both modes: SIGNOFF FAIL. With the project at commit 954ac25 (the
refactored swap ECO, and the clocks pending row removed) `make signoff`
redid the swap ECO, fill and GDS on the same routed database, gave the
same netlist and DEF, and the sign-off run said `SIGNOFF FAIL gandera_ipr
(not signed off): 25 passed; failed: slack, electrical; open: goals`. It
fails

* slack, on one hold endpoint of 36,234: the scan hop from the
  early-clocked port register `u_xbus_pipe/stage1[7]` to a transpose bank
  register's scan input, -14.5 ps at SS, -4.6 ps at TT, -2.9 ps at FF;
  setup passes (+11.0 ps at SS);
* electrical, on slew over 320 ps at 32, 33 and 71 pins (SS, TT, FF) of
  three high-fanout nets in a plane 1 reference file and a neighbour
  store, and on `scan_in[14]`, which meets a scan flop with no buffer;

and clocks now passes: the port-register skew (46.9 ps at SS against
47.05) and the clock slew at TT (54.5 ps against 60) are within their
limits, so the pending row that covered them was removed (at 9f9adb1 the
check failed only on that row).

Equivalence, the netlist against the RTL (`rtl`), the gate-level bench on
the synthesized and final netlists, routing, DRC, LVS, power and IR drop
pass, and both throughput goals stay open under their pending rows. Our own
checks pass on the final database. The ECO stage written for the hold,
slew and port-buffer failures (`flow/eco_fix.tcl`, `ECO=fix`,
`runs/final-9.rst`) makes its edits on final-8's routed database, but its
detailed route stopped twice in the first round (DRT-1231 on a scan enable
pin that no edit touched), so those failures stay open.

## Targets and results

Figures are from final-8 (`make signoff` at commit 9f9adb1 on the build of
commit 0e1daf8, RTL of 01d8b3f, and again at 954ac25 with the same
figures) unless another run is named. The bench
figures come from the RTL at the head of the repository.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Clock, func at SS | 941 ps, WNS >= 0 | +11.0 ps (-3.5 ps before the swap ECO, by the ECO session's own timing) | final-8 |
| Hold | >= 0 with 8 ps uncertainty | fails on 1 of 36,234 endpoints, a scan hop: -14.5 ps at SS, -4.6 ps at TT, -2.9 ps at FF | final-8 |
| Scan shift at 200 MHz | setup and hold >= 0 | setup passes; hold fails on the same hop | final-8 |
| Bench against the model | bit-exact, all runs | every run passes on the RTL at the head (12 runs), and on the synthesized and the final netlist (gatesim, 24 runs) | bench at 01d8b3f; final-8 |
| Equivalence, final to synthesized | every register | every register equal | final-8 |
| Netlist against the RTL (`rtl`) | every register, by proof or random cycles | passes; 199 of 54,550 compare points rest on 20,000 random cycles, the rest proved | final-8 |
| Coverage | 90% of lines and branches | 99.9% lines (1,498 of 1,500), 99.7% branches (598 of 600) | bench at 01d8b3f |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30 and 19 of 20 caught; both survivors argued equivalent, one proved by `make hazard-equiv` | bench at 01d8b3f, final-8 |
| 32x32 interval (`bench_tu32_cycles`) | at most 256 cycles | 307 (256 where both arrays fit in a reference file) | bench, 30481e5 |
| Dependent 4x4 (`bench_tu4_dep_cycles`) | at most 14 cycles | 33 | bench, 35bf669 |
| Cells | about 48,000 (planned 96,000) | 130,237 synthesized, 141,888 placed at the end without taps and fill (120,410 by sign-off's count, buffers and ties aside, within its 144,000) | final-8, `make cells` |
| Outline | east-west 1.5 x north-south, 50% start | 293.22 x 195.48 um core, 52.3% at the end (cells and macros) | final-8, floorplan check |
| Scan | 16 balanced chains | 16 chains of 1,088 and 1,089 flops; the shift simulation flushes every chain of the final netlist | final-8, scan check |
| Clock gating | throughout | 94.5% of 17,409 flops behind a gate | final-8, clock report |
| Port-register skew | sign-off's limit 47.05 ps | 46.9 ps at SS (0 of 963 over), 33.3 ps at TT, 26.0 ps at FF | final-8 |
| Clock slew at TT | at most 60 ps | 54.5 ps, 0 of 17,409 register clock pins over | final-8 |
| Slew and capacitance | Liberty and SDC limits | slew fails on 32, 33 and 71 pins at SS, TT and FF (worst 339.8 ps at SS, 369.5 ps at FF, against 320); capacitance passes; `scan_in[14]` unbuffered | final-8 |
| Pin sides, keep-outs, macro legality, supplies, layers M1 to M7 | floorplan plan | all pass on the final database | final-8, floorplan check |
| Detailed route | no marker | no marker, short or open after round 6 | final-8 |
| DRC | no class beyond a stock block's | no marker beyond the stock classes (120 of 600 windows) | final-8 |
| LVS | clean | no short, no open, every port labelled (the kit has no device deck; metal traced to the cells' pins) | final-8 |
| SLVT share | at most 28% of cells | 15.4% (21,845 of 141,888) | final-8, cell count |
| No control output unknown after reset | four-state simulation | pass on the RTL | xcheck |
| Static IR drop | 3% per rail | 1.060% on VDD, 1.023% on VSS | final-8 |
| Power | on the workload | 83.86 mW at TT in func | final-8 |

## What is open

* Hold, slew and one port buffer on final-8 (above). The hold hop leaves a
  port register that `port_clock` clocks early (361 ps at SS, from
  `port_clknet_8`) for a flop behind a gate on the other branch of the
  tree (470 ps); the scan restitch should not make such hops, and that
  needs a tree-stage change and a full run. The slew misses lie along the
  wires of three nets with 49 to 113 loads whose drivers are already the
  largest SLVT buffers, so the swap ECO cannot mend them. `ECO=fix` puts
  a delay cell at each of the 18 hold endpoints within 10 ps, splits four
  such nets, buffers `scan_in[14]` at its flop and routes the 46 changed
  nets again; on final-8's database the detailed router reported 1,007
  markers by 30% of its first round and stopped at 40% on a pin without an
  access point (the scan enable of a residual-path flop that no edit
  touched), with and without room kept around the new cells
  (`runs/final-9.rst`). Each attempt costs about 45 minutes, and the
  router's first round over the whole die (47 GB) is most of it.
* The clock pin of `u_line_buf[2]`'s SRAM sees 442.7 ps of slew by the ECO
  session's own timing (131 um of wire from its buffer beside the tree).
  Sign-off's clocks check counts register clock pins only and its slew item
  does not name it; not repaired, since a repeater there moves the SRAM's
  latency that the tree's repair balanced.
* Throughput, size and dependent latency. Both bench figures miss their
  goals (307 and 33 cycles against 256 and 14), the cell count is nearly
  three times the estimate (141,888 placed on final-8), and dependent TUs
  take 49 to 128 cycles from 8x8 up against the plan's 10.
* Two mutants survive, both equivalent (`store_right` stuck at 1 on legal
  streams, and bit 9 of a hazard span end, proved by `make hazard-equiv`).
* The whole `make signoff` from an empty build takes about eight hours on
  this machine, longer than a session may run before it lands. Detailed
  routing needs about 55 GB of memory and swap together; on these 47 GB
  machines a 40 GB swap file under `/var/cache` was added by hand (router
  peak 47.8 GB on final-8, up to 4 GB of swap).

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
| `make cts`, `make grt`, `make drt1`, `make route`, `make eco`, `make final` | clock tree and its repair; global routing and its repair; detailed routing, every round, its database kept; a continuation on that database (only with `DRT_CONTINUE=1`); the repair on the routed database (by default `ECO=swap`, SLVT swaps alone; `ECO=fix` adds delay cells at the hold endpoints within 10 ps, split loads on the nets whose slew comes within 3% of the limit and a buffer for a bare input port, and routes the changed nets again, but its detailed route stops on final-8's database, `runs/final-9.rst`; the full repair with `ECO=1`); fill, final report and GDS |
| `make clocks`, `make clocks-bad` | clock gating share and insertion delay at the port registers after the tree, and the same report held to limits it must fail |
| `make xcheck`, `make scan` | four-state reset check, and the scan shift through every chain |
| `make hazard-equiv` | proof that bit 9 of the hazard check's span ends changes nothing, with a stuck-at-1 control that must fail |
| `make handoff` | the hand-off views in `build/handoff`: GDS, LEF abstract, netlist, SPEF, SDC, pin order, and timing models at SS and FF |
| `make signoff` | every stage to GDS, then the sign-off command, our own checks and the hand-off views |

From an empty build the stages took 9 minutes for synthesis, 6 for the
floorplan, 43 for placement, 30 for the tree and 35 for global routing on
final-8 (14 threads; grt-9's took 5, 3, 29, 26 and 24 minutes on the
machine before this one); detailed routing took 187 minutes, the swap ECO
and fill 4, the final report and GDS 16, the sign-off run 58 with `-j 12`,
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
