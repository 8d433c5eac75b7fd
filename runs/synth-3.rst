synth-3: timing of the throughput changes
==========================================

The throughput commits b2086eb to 2f967b1 were synthesized and floorplanned
with the flow's own settings at two threads, and timed with ideal clocks at
SS with ``scan_en`` held at 0. Setup WNS was -293.8 ps, against +97.0 ps for
main measured the same way (``floorplan__timing__setup__ws`` +99.1 ps).

Causes
------

The worst path started at the luma mode register of the fill descriptor and
ran about 40 cells through the angle table, the projected reach, the end of
the live window, the fit test of the two arrays and two wraps modulo 65
into ``base`` of ``u_ref_fill``, all in the cycle after the fill starts::

  Startpoint: u_predictor/g_decode[0].mode[0]$_DFFE_PP_
  Endpoint: u_predictor/u_ref_fill/base[3]$_SDFFE_PN0P_
                 1184.80   data arrival time
                 -293.83   slack (VIOLATED)

``projection_product`` (-115.0 ps), ``read_delta`` (-56.1 ps) and
``map_value`` (-1.4 ps) of the same module were negative too, although only
``read_delta`` takes new logic. ABC maps each module against the clock, and
in a module whose worst path cannot meet it the other paths are left slower
as well. They came back above +110 ps once the base path was split.

The start of the next TU was the second new path. ``words_written`` of the
transpose path had +9.7 ps on a path from ``tu.size`` through the group
position, the strip end, ``issue_hold``, ``issue``, ``compute_start`` and
the slot clear. After that fix the line buffer address had +77.7 ps, a path
of main that begins at the fill's size register, whose six levels of
buffers feed the whole decode of ``ipr_ref_fill``.

Fix
---

feb76e4 works the placement out in the three cycles after the decode, from
the registered mode constants: depth and highest entry, then the offset
(``read_delta``), then ``base``. The first write reaches the address stage
five cycles after the decode at the earliest, a cycle after the base is in
place. The predictor keeps a last-group flag and the strip end of the group
about to issue in registers, so the start waits on one 8-bit compare.

9eab4d9 gives the neighbour requests a size register of their own, loaded
from the descriptor at the fill start.

Results
-------

======================================= ============ ============ ============ ============
Item                                    2f967b1      feb76e4      9eab4d9      main
======================================= ============ ============ ============ ============
Setup WNS, ``scan_en`` at 0             -293.8 ps    +77.7 ps     +79.6 ps     +97.0 ps
``floorplan__timing__setup__ws``        -278.8 ps    +79.4 ps     +93.5 ps     +99.1 ps
Worst endpoint                          ``base[3]``  line buffer  DPCM         line buffer
                                                     address      ``sums``     address
Synthesized cells                       128,636      128,027      128,049      125,963
Synthesized area                        26,718 um2   26,658 um2   26,659 um2   26,427 um2
``tu32_cycles``, ``tu4_dep_cycles``     307, 33      307, 33      307, 33      409, 36
======================================= ============ ============ ============ ============

On 9eab4d9 the worst endpoint of ``ipr_ref_fill`` has +221 ps, of ``ipr_transpose`` +330
ps and of ``ipr_tu_sequencer`` +266 ps, and the line buffer address +299
ps. The bench, coverage and mutant checks pass on both commits.

Not done
--------

The ten worst endpoints on 9eab4d9 are DPCM accumulators of
``u_residual_path``, from +79.6 ps (``g_dpcm[2]`` ``sums[2][19]``, all eight
columns) to +84.1 ps, on a path from ``rp_read`` of the decoder. The
residual path and the decoder are those of main, and their canonicalized
RTL differs from main's only in the numbers of Yosys's own names
(``$procmux$14291`` against ``$procmux$14416``), yet ABC maps the adders
otherwise: the same endpoint has +138.7 ps on main. They were not changed.
No placement, clock tree or routing ran, and neither did the rtl, equiv or
gate-level checks.
