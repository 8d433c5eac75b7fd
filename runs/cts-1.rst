cts-1: first clock tree
=======================

Commit 1579fc4 (RTL of f2958da), ``make cts`` with 8 threads on the
placement of the same RTL (tree and repair 32 minutes). It is the first
tree built by our hooks: the SRAM clock pins are taken off ``clk`` for the
tree builder and hung back on the register tree through a buffer each, and
the constraints are read again after the tree.

Trial on the place-3 database
-----------------------------

Two trials on a copy of the place-3 database decided the SRAM clocking.
With each SRAM clock pin joined straight to the nearest leaf net of the
ungated tree, the macros were clocked at 651 to 668 ps against 342 to
390 ps at the registers, and the hold skew was -311 ps:

::

   Clock clk
    390.88 source latency u_predictor/u_ref_fill/request_count[0]$_SDFF_PN0_/CLK ^
   -668.15 target latency u_tu_sequencer/u_line_buffer/u_line_buf[3]/u_macro/clk ^
   -310.70 hold skew

The wire of up to 110 um from the leaf to the macro's pin was on the tree.
With a ``BUFx8`` for each SRAM beside the tapped net's driver, and the tap
chosen by arrival, the SRAMs came at 370 to 408 ps for a target of 391 ps,
and the worst hold on an SRAM write-data pin went from -139 ps to +18 ps
before any repair. Setup into the SRAM address pins fell to -28 ps, which
repair fixes.

Result
------

========================================== ======================== ========================
Figure                                     After the tree           After repair
========================================== ======================== ========================
Setup skew (flow report, both corners)     314 ps                   
Hold skew                                  -225 ps                  
Setup WNS at SS (placement parasitics)     -102 ps, 810 endpoints   +0.02 ps
Hold endpoints below margin                29,159                   worst -103 ps
Hold buffers inserted                                               13,154
Cells in legalisation (with taps)          126,971                  140,160
========================================== ======================== ========================

Our clock report on ``4_cts.odb`` (``make clocks``) gives 94.9% of the
17,344 flops behind a clock gate, one level deep, and an insertion delay at
the port registers of 441 to 511 ps (mean 473) on the input side and 445 to
504 ps (mean 480) on the output side. Timed at FF alone with placement
parasitics, the worst hold slack is -61.6 ps and the total -42.0 ns.

Every one of the 20 worst hold endpoints is a scan input (SI). The chains
are stitched by location, so a chain runs from ungated flops, clocked at
about 365 ps, into neighbour-store rows behind their gates, clocked at up to
563 ps, with only a wire between QN and SI. The tree builder balances the
gated branches against the ungated ones only coarsely. The repair stopped
with RSZ-0064 at -103 ps while still gaining on the total. Global routing
repairs hold again. The lasting fix is to stitch each chain within one
range of clock arrival, or to balance the gated branches, and it is not
done yet.

Not checked here: routed timing, the clock's slew and skew under
sign-off's extraction, and the shift mode.
