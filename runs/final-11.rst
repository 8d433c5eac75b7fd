final-11: the mended RTL's routed database through the swap ECO and sign-off
=============================================================================

final-11 takes grt-10's routed database (``runs/grt-10.rst``, RTL of
95aa625, every detailed-route round clean) in the same build through
``make final ECO=swap NUM_CORES=14``: extraction, the SLVT swaps, fill, the
final report and the GDS. The fix ECO, the flow's default, was left out
because its route would take over 3 h more. The sign-off command then ran
in two parts beside each other, each with its own folder:
``--only`` every check but coverage, mutants, drc, lvs, frozen and record
(``-j 9``), and ``--only lock,drc,lvs`` (``-j 5``). Coverage and mutants
had passed on the same RTL and bench (``README.md``), and ``record`` would
only compare against final-10's figures. Our own checks ran on
``6_final.odb`` in the same window.

The swap ECO
------------

The ECO session's timing on the extracted routing (both corners, the flow's
constraints with ``scan_en`` free):

====================== ============= ============
Measure                Before swaps  After swaps
====================== ============= ============
Setup, worst           -4.46 ps      +12.01 ps
Setup, TNS             -14.01 ps     0
Hold, worst            +1.62 ps      +1.62 ps
SLVT cells             22,484        22,501
====================== ============= ============

Eleven cells on four setup paths and six slew drivers were made SLVT. The
slew report listed 78 pins within its margin, most of them on
``u_tu_sequencer/u_neighbour_store`` buffers, which only the fix ECO's load
splitting mends. The ECO stage took 201 s and the final stage 659 s. The
flow's final report reads setup +12.01 ps and TNS 0.

Sign-off
--------

Part one gave ``SIGNOFF FAIL gandera_ipr (not signed off): 20 passed;
failed: routing, clocks, electrical; open: goals``, and part two passed
drc (1,245 s) and lvs (273 s).

============================ ================================================
Check                        final-11
============================ ================================================
slack                        pass: setup +12.0 ps at SS, hold +1.6 ps at SS,
                             +4.2 ps at FF, +9.3 ps at TT (func and shift)
clocks                       fail: port-register skew 51.8 ps at SS against
                             47.05 (63 of 961 over; 36.8 at TT, 28.5 at FF
                             pass), clock slew at TT 89.3 ps against 60 on
                             21 of 17,613 register clock pins
                             (``u_predictor/fill_tu[2]`` worst)
electrical                   fail: slew over 320 ps on 2 pins at SS and 38 at
                             FF (worst 335.8 ps), ``scan_in[1]`` unbuffered;
                             capacitance passes
routing                      fail: one M4 corner-spacing marker (``net17500``
                             and ``u_residual_path/u_res_buf[1]/_031_`` at
                             164.457, 149.940 um); 0 opens, 0 shorts
drc, lvs                     pass
power, ir                    pass: 85.01 mW at TT on the workload; drop
                             1.054% on VDD and 1.111% on VSS (estimates, on
                             the SRAMs' abstract powers)
rtl, equiv, gatesim, bench   pass (197 of 55,162 compare points of rtl on
                             random cycles, 24 gate-level runs)
structure, crossings, sdc,   pass
constrained, exceptions,
size, placement, grid,
macros, parasitics, corners
goals                        open: 374 and 33 cycles against 256 and 14
============================ ================================================

The clock failures are new against final-10 (46.8 ps and 56.0 ps there).
They come from the tree stage on this placement, which no ECO of the flow
touches: the port registers behind ``port_clock``'s buffers spread 5 ps
wider than the limit at SS, and 21 register clock pins sit on leaf nets
with slow edges. The routing marker is one corner spacing on M4 next to a
residual buffer SRAM, which the router's own check did not report.

Setup and hold pass in both modes at every corner, so the hold that global
routing left at -14.7 ps came back positive on the extracted routing
without a delay cell. Electrical fails on two counts that the fix ECO is
written to mend:

* slew: 2 pins over 320 ps at SS (``input329/A`` 335.8 ps behind an input
  port, and the hold buffer ``hold25986/Y`` 329.3 ps) and 38 at FF, all
  within 10 ps of the limit, most on the neighbour store's buffer tree
  (``u_tu_sequencer/u_neighbour_store/_15495_/A`` 329.6 ps);
* port buffers: ``scan_in[1]`` meets logic with no buffer between, as
  ``scan_in[14]`` did on final-8.

Own checks on the final database
--------------------------------

``make check cells scan clocks`` on ``6_final.odb`` (the four-state check
ran on the RTL at the head): the floorplan check passes (52.7% of the core
in cells and macros, aspect 1.500, pin sides, keep-outs, macro legality,
supplies, M2 to M7, 16 chains of 1,100 and 1,101 flops), 143,298 placed
cells without taps and fill with 22,501 SLVT (15.7%), the scan shift
flushes all 16 chains, and the clock report gives 94.5% of 17,613 flops
behind a gate, input-register clock arrivals of 409.2 to 482.2 ps and
output-register arrivals of 431.7 to 474.7 ps at SS.

``make handoff ECO=swap NUM_CORES=8`` then wrote the hand-off views in
366 s: the func and shift constraints from ``flow/handoff_sdc.tcl`` (func
with ``set_case_analysis 0`` on ``scan_en``, shift with 1, 1,948 port
budgets on a reference pin, no trace of the tree stage's ``scan_en``
budget), the SS and FF timing models from the func file, the LEF abstract
and the pin order, whose ``xbus_in`` and ``xbus_out`` pins are centred
56.82 um above the die's south edge.

Not run: coverage, mutants and ``record`` in this sign-off run, and the fix
ECO. The layout picture is
``runs/images/final-11.png`` (M3 to M7 of ``6_final.odb``).
