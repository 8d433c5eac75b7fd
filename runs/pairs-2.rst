pairs-2: the width-32 interval with strong smoothing
====================================================

pairs-1 timed the pair in a picture exactly 32 wide with strong smoothing
off only, and gave 374 cycles. With strong smoothing on, the same pair
(modes 0/0 at (0,32), then 0/34 at (0,64)) takes 385. A case of
``make pairs`` now carries the configuration packet bits and the TU flags
(transform skip, colour transform, ``boundary_off``), and the sweep has
groups for them at width 32, in mid-row and for the dependent pairs. The
run below is ``make pairs PAIRS_JOBS=5`` at 451485f, whose RTL is that of
95aa625. The rows of pairs-1 are unchanged, apart from the worst pair named
where several tie.

::

  929988 cases in 1031 s, residual port to output [4] cycles

  Figure                                          Cases  Worst  Pair
  32x32 interval, mid of CTU row                 751425    326  mid:0/25-34/2
  32x32 interval, corner rule at width 32          2450    374  w32:0/0-0/34
  32x32 interval, width 32, strong smoothing      12250    385  w32s:10/26-34/8@c1
  32x32 interval, width 32, behind a TU            1725    385  w32lead0/0:0/0-0/34@c1
  32x32 interval, width 32, any setting            4167    385  w32set:10/17-34/34@c7@f2.e
  32x32 interval, mid, any setting                 6617    326  midset:0/18-34/2@c1
  4x4 dependent interval, any setting              1041     33  depset4_left:26/1-10/33@c7@f16.9
  4x4 dependent, any setting                       1041     34  depset4_left:26/1-10/33@c7@f16.9
  8x8 dependent, any setting                       1042     53  depset8_left:10/26-10/33@c5@f1b.14
  16x16 dependent, any setting                     1042     82  depset16_left:26/8-34/26@c5@f15.1d
  32x32 dependent, any setting                     5941    134  depset32_left:18/30-21/34@c4@f10.a
  PASS

A name ends in ``@c`` and the configuration bits (1 strong smoothing, 2
colour transform, 4 DPCM) and in ``@f`` and the flags of each TU, as in the
case file. At width 32 the "strong smoothing" group has every second TU
after six first TUs and every first TU before four second TUs, the
"behind a TU" group puts a 32x32 TU at (0,0) ahead of the pair, and the
"any setting" group draws the configuration, the flags of both TUs and the
above-right bits of the second TU beyond the width.

Cause
-----

In a picture exactly 32 wide the second TU is at the top of a CTU row, and
the TU before it holds p[31][-1], so it is handed over in the cycle that
the last beat of that TU leaves. All of its fill then lies between the two
TUs. With strong smoothing on and a luma mode that is filtered at N = 32
(every mode but 1, 10 and 26), ``ipr_ref_fill`` runs its first pass: it
requests all eight chunks for the five flatness samples (9 cycles to the
last answer) and decides in the next cycle. A 32x32 TU keeps only two
chunks, so the walk then requests all eight again. Without the pass the
walk's first request goes out in the decode cycle, so here the walk also
starts a cycle later. The fill takes 84 cycles instead of 73, and the pair
takes 255 cycles to the last beat of the first TU, 84 for the fill and 46
from the start of prediction to the first beat.

The interval depends only on the modes of the second TU and the strong
smoothing bit. Every second TU gave the same figure after each of the six
first TUs, and each of the 5,892 cases in the other two groups gave the
figure of its second TU and smoothing bit. Of the 1,225 second TUs, 66
take 385: those whose luma mode is filtered and that have mode 34 in
either context, since mode 34 walks to p[63][-1]. With smoothing off the
range is 342 to 374, with it on 353 to 385. The other settings cannot
change the time at N = 32. ``boundary_off`` acts only below N = 32, in the
fill and in the lanes, and transform skip, DPCM and the colour transform
change only values in the residual path, whose handshakes do not read them.

In mid-row the first pass runs under the prediction of the TU before, and
each of the 6,617 mid-row cases with a setting gave the same figure as its
pair without it. The dependent figures stay at 33, 34, 53, 82 and 134. A
32x32 TU with every unit marked gets the first pass from strong smoothing
(123 cycles become 134), which equals the worst without it.

=============================== =============== ===============
Figure                          pairs-1         pairs-2
=============================== =============== ===============
Width 32, worst interval        374             385
Width 32, cases                 2,450           20,592
Workload ``tu32_cycles``        374             385
Mid-row worst                   326             326
Dependent 4x4 interval          33              33
Dependent latency, 4 to 32      34/53/82/134    34/53/82/134
=============================== =============== ===============

The workload run now holds the pair with strong smoothing on
(``w32s:0/0-0/34@c1``) and prints ``FIGURE tu32_cycles 385``, where it
printed 374 (bench at 792d555, all 12 runs pass).
``tests/cases/pairs_w32_worst.txt`` holds the slowest width-32 pairs with
and without strong smoothing, behind a TU and with every flag set, and
``make pairs PAIRS_CASES=tests/cases/pairs_w32_worst.txt`` gives 385 and
374 in a second, scored against the model.

Not swept: every first TU against every second TU at width 32 (the first
TU is out of the fill's path once its last beat has left), widths other
than 32 and 64, a second TU at width 32 with
its above units marked (a dependent pair, which gets the first pass from
its seed and took 385 in the three cases tried), residual gaps, output
stalls and picture turns. The configuration and flag groups are random
samples. The 2,000 scored cases of the sweep (500 of them with settings)
all matched the model.
