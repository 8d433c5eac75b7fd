pairs-1: the throughput figures over pairs of modes
===================================================

The bench's workload gave 307 cycles for two independent 32x32 TUs and 49
to 128 cycles of dependent latency from 8x8 up, but it held only the pairs
that its stream happened to draw. ``make pairs`` (``tests/pairs``) now
builds each pair on its own, from a 4-cycle reset with both links always
offered and ``rec_ready`` high, and scores every pair of luma and chroma
modes of both TUs in the middle of a CTU row, with samples of the other
placements. A first run on the RTL of 73f1ca3 gave 326, and 375 at width
32, where the residual path's one-cycle gap added a cycle.
The run below is ``make pairs PAIRS_JOBS=4`` at 99c7e64, whose RTL is that
of 95aa625 (the four mends of this round).

::

  896163 cases in 1374 s, residual port to output [4] cycles

  Figure                                          Cases  Worst  Pair
  32x32 interval, mid of CTU row                 751425    326  mid:0/18-34/2
  32x32 interval, top of CTU row                  14300    326  top:26/18-34/2
  32x32 interval, mid, first pass                 13800    326  mid_scan:21/29-2/34
  32x32 interval, top, first pass                 13800    326  top_scan:21/29-2/34
  32x32 interval, mid, behind a leading TU         1888    326  lead0/0:2/27-2/34
  32x32 interval, corner rule at width 32          2450    374  w32:0/0-0/34
  4x4 dependent interval (tu4_dep_cycles)         24625     33  dep4_left:10/26-32/19
  4x4 dependent, last residual to first rec       24625     34  dep4_left:10/26-32/19
  8x8 dependent, last residual to first rec       24625     53  dep8_left:0/0-0/33
  16x16 dependent, last residual to first rec     24625     82  dep16_left:3/22-34/6
  32x32 dependent, last residual to first rec     24625    134  dep32_left:11/18-34/13
  PASS

Of the 751,425 mid-row pairs 1,921 take exactly 256 cycles and 27,459 take
more than 307. The worst mid-row pair (modes 0/18 at (32,0), then 34/2 at
(0,32), 64 wide) is a fill whose first write, p[-1][63] for mode 2, waits
for the last strip of the TU before, and whose walk then runs all 65
positions for mode 34: 256 + 1 + 65 + 4 cycles. In a picture exactly 32
wide the second TU sits at the top of a CTU row and waits for the whole
write-back of the TU above under the corner rule, which gives 342 to 374
cycles over the 2,450 pairs tried.

The latency rows hold the first TU's residual beats back and then offer
them one a cycle, so that its prediction waits for each. Every dependent
case then gave exactly the bench's old figure (last beat of the first TU to
the first beat of the second) plus the 4 cycles of the residual path.

=========================== ============ ===========
Figure                      Workload     Sweep
                            before       (worst)
=========================== ============ ===========
``tu32_cycles``             307          374
``tu4_dep_cycles``          33           33
``dep_latency_4/8/16/32``   30/49/78/128 34/53/82/134
=========================== ============ ===========

The workload run now ends with these worst pairs and prints 374, 33 and
34/53/82/134, with the old figure as ``dep_gap_N`` (30/49/78/130).

Not swept: the top-of-row and first-pass groups beyond their samples,
other widths, residual gaps, output stalls, transform skip, DPCM and the
colour transform, picture turns, and independent 8x8 and 16x16 pairs. The
first-pass cases mark units whose TUs were not sent, so they are timed and
not scored against the model; 1,500 legal cases were scored, all equal.
