Gandera-IPR interface
=====================

``gandera_ipr`` takes TU commands and residuals from the inverse-transform
block to its north, predicts and reconstructs 8-bit 4:4:4 samples, and sends
them south to the loop filter. A 288-bit bus from the memory interface
passes through it from west to east. Everything here is seen at the ports,
and a testbench written from this page alone can check the tile.

The tile has one clock, ``clk``. Every input is registered at the edge of the
tile and every output comes from a register. A transfer on a valid/ready link
happens at a rising edge of ``clk`` where both valid and ready are high.
Valid must not depend on ready, and once valid is high the sender holds the
data until the transfer.

Ports
-----

======================= ===== ===== ===== ==========================================
Port                    Dir   Width Edge  Description
======================= ===== ===== ===== ==========================================
``clk``                 in    1     north clock, 941 ps in ``func``
``rst_n``               in    1     north synchronous reset, active low
``cmd_valid``           in    1     north command link valid
``cmd_data``            in    64    north TU command or configuration packet
``cmd_ready``           out   1     north command link ready
``res_valid``           in    1     north residual link valid
``res_picture_start``   in    1     north first residual beat of a picture
``res_picture_id``      in    4     north picture number, read with ``res_picture_start``
``res_data``            in    192   north four positions of three planes
``res_ready``           out   1     north residual link ready
``rec_valid``           out   1     south reconstruction link valid
``rec_picture_start``   out   1     south first reconstructed beat of a picture
``rec_data``            out   96    south four positions of three planes
``rec_ready``           in    1     south reconstruction link ready
``xbus_in``             in    288   west  pass-through bus
``xbus_out``            out   288   east  pass-through bus, two cycles later
``scan_en``             in    1     north scan shift enable, 0 in ``func``
``scan_in``             in    16    north scan chain inputs
``scan_out``            out   16    south scan chain outputs
======================= ===== ===== ===== ==========================================

Once the links have been started after a reset, ``cmd_ready`` is low only
while the command queue is full or the command link is 6 pictures ahead of
the residual link, and ``res_ready`` only while the residual buffers are
full or the residual link is 6 pictures ahead of the command link. Until
then both readies follow the restart rules under Reset.

Planes and sample layout
------------------------

Plane 0, 1 and 2 are G, B and R of the 4:4:4 picture. When a TU uses the
adaptive colour transform, its residual planes 0, 1 and 2 carry Y, Cg and Co,
and the tile returns them to G, B and R before the residual is added.

A residual beat holds four horizontally adjacent positions of one row of a TU,
all three planes, in 16-bit two's complement. Position ``p`` (0 is the
leftmost) of plane ``c`` is ``res_data[c*64 + p*16 +: 16]``. A reconstructed
beat has the same arrangement with 8-bit samples, at
``rec_data[c*32 + p*8 +: 8]``. Beats of a TU run in raster order: the beats
of row 0 from left to right, then row 1, and so on. A TU of size N has
N*N/4 beats (4, 16, 64 or 256).

Command packets
---------------

``cmd_data[63:62]`` gives the packet kind.

===== ===============================================================
Kind  Packet
===== ===============================================================
0     TU command
1     configuration packet
2, 3  reserved. The tile accepts and discards them.
===== ===============================================================

TU command
~~~~~~~~~~

========= ================= ====================================================
Bits      Field             Meaning
========= ================= ====================================================
63:62     kind              0
61:60     size              log2(N) - 2, so 0 is 4x4 and 3 is 32x32
59:54     luma_mode         intra mode of plane 0, 0 to 34
53:48     chroma_mode       intra mode of planes 1 and 2, 0 to 34
47:38     x                 left edge in units of 4 samples, a multiple of N/4
37:28     y                 top edge in units of 4 samples, a multiple of N/4
27:25     transform_skip    bit 25 + c is set when plane c is transform-skipped
24        colour_transform  the TU's residual is YCgCo-R (cu_residual_act_flag)
23        boundary_off      boundary filters disabled for this TU
22        picture_start     first TU of a picture
21:18     picture_id        picture number, read when picture_start is set
17        avail_corner      sample (x*4-1, y*4-1) is available
16:13     avail_above_right  units of p[N..2N-1][-1]
12:9      avail_above       units of p[0..N-1][-1]
8:5       avail_left        units of p[-1][0..N-1]
4:1       avail_below_left  units of p[-1][N..2N-1]
0         reserved          0
========= ================= ====================================================

Modes follow the HEVC numbering: 0 is planar, 1 is DC, and 2 to 34 are the
angular modes. The chroma mode is the final mode of planes 1 and 2, already
derived from intra_chroma_pred_mode upstream. Values above 34 are not sent,
and the tile's result for them is not specified.

Each availability field counts 8-sample units from the corner outward. Bit 0
of a field (bits 13, 9, 5 and 1) is the unit next to the corner. For N = 4 a
segment is 4 samples and only bit 0 counts. N = 8 uses bit 0, N = 16 bits 0
and 1, and N = 32 all four. Unused bits are sent as 0 and ignored. A unit
marked available must already have been reconstructed by the tile and, apart
from an above-right unit at or beyond the width, lie inside the picture.
Upstream clears the bits that slices, tiles and
constrained intra prediction make unavailable, so a segment may be partly
available.

An above-right unit whose first sample lies at or beyond the picture width is
taken as unavailable whatever its bit says. No other field is checked.

``boundary_off`` is set by upstream when intra_boundary_filtering_disabled_flag
is 1, or when implicit_rdpcm_enabled_flag and cu_transquant_bypass_flag are
both 1. It turns off the DC filter and the mode 10 and mode 26 edge filters.

Configuration packet
~~~~~~~~~~~~~~~~~~~~

===== ================ =========================================================
Bits  Field            Meaning
===== ================ =========================================================
63:62 kind             1
61:50 width            picture width in samples, a multiple of 8, 8 to 3840
49    strong_smoothing strong_intra_smoothing_enabled_flag
48    act_enable       residual_adaptive_colour_transform_enabled_flag
47    dpcm_enable      implicit_rdpcm_enabled_flag
46:0  reserved         0
===== ================ =========================================================

A configuration packet applies to every TU command accepted after it. A TU
keeps the configuration that was in force when its command was accepted, so
a packet that arrives between a TU command and that TU's residuals changes
nothing for that TU. Upstream sends a configuration packet ahead of every TU
command that has ``picture_start`` set. After reset the configuration
registers are cleared (width 0, every enable 0).

Ordering on the links
~~~~~~~~~~~~~~~~~~~~~

TUs arrive in decoding order: CTUs of 64x64 in raster order, TUs in z-order
inside each CTU. Every TU of the picture is sent. The residual link carries
the same TUs in the same order, each as N*N/4 beats, and either link may run
ahead of the other. ``res_picture_start`` is set on the first beat of the
first TU of a picture, and ``res_picture_id`` on that beat equals the
``picture_id`` of the TU command with ``picture_start``. Picture numbers
count up by one, modulo 16, from picture to picture.

The tile pairs the k-th TU command with the k-th TU of residual beats.
Reconstructed TUs leave in the same order, and ``rec_picture_start`` is high
with the first beat of a TU whose command had ``picture_start`` set.

Function
--------

The tile computes exactly what an HEVC decoder computes for an intra TU of
an 8-bit 4:4:4 picture with the range and screen-content extensions listed
here, given the reconstructed picture so far and the availability bits.
Planes 1 and 2 use ``chroma_mode`` and plane 0 uses ``luma_mode``, for
prediction, for the filter decision and for the DPCM direction.

Reference samples
~~~~~~~~~~~~~~~~~

For a TU at sample position (x0, y0) = (x*4, y*4), p[i][j] is the
reconstructed sample at (x0 + i, y0 + j) of the same plane, for the 4N + 1
positions p[-1][2N-1..-1] and p[0..2N-1][-1]. Unavailable samples are
substituted as in the standard: with none available every sample is 128.
Otherwise, when p[-1][2N-1] is unavailable it takes the first available
sample met going up the left column and then right along the top row, and
every later unavailable sample in that order takes the value of the sample
before it.

Filtering of the reference samples follows the standard with
ChromaArrayType 3, so it applies to all three planes. No filtering is done
for DC or for N = 4. Otherwise, with d the smaller of ``|mode - 26|`` and
``|mode - 10|``, the samples are filtered when d is greater than 7 for N = 8,
1 for N = 16 and 0 for N = 32. Planar, mode 0, is filtered for every N above
4. The filter is [1 2 1] with rounding, leaving p[-1][2N-1] and p[2N-1][-1]
as they are.

Strong smoothing replaces the [1 2 1] filter for plane 0 only, when
``strong_smoothing`` is set, N = 32, the samples would be filtered, and both
``|p[-1][-1] + p[63][-1] - 2*p[31][-1]|`` and ``|p[-1][-1] + p[-1][63] - 2*p[-1][31]|``
are less than 8. Then pF[-1][y] = ((63-y)*p[-1][-1] + (y+1)*p[-1][63] + 32) >> 6
for y = 0..62 and pF[x][-1] likewise, with the corner and both far ends
unchanged. Planes 1 and 2 of the same TU use the [1 2 1] filter.

Prediction
~~~~~~~~~~

Planar, DC and the 33 angular modes follow the standard, with intraPredAngle
and invAngle from its tables. The DC filter applies to plane 0 when N is less
than 32 and ``boundary_off`` is clear. For mode 26 on plane 0 with N less
than 32 and ``boundary_off`` clear, predSamples[0][y] =
Clip1(p[0][-1] + ((p[-1][y] - p[-1][-1]) >> 1)), and mode 10 is filtered the
same way along row 0. These filters read the unfiltered samples, which are
the ones in use for modes 1, 10 and 26 at every size that they apply to.

Residual
~~~~~~~~

For each plane, in this order:

1. Transform skip. When the plane's ``transform_skip`` bit is set, each input
   d becomes r = ((d << (5 + log2 N)) + 2048) >> 12, with an arithmetic
   shift (8-bit video, no extended precision, no rotation). Otherwise r = d.
2. Implicit DPCM. When ``dpcm_enable`` is set, the plane is transform-skipped
   and the plane's mode is 10, each r[x][y] becomes the sum of r[0..x][y]
   along its row. With mode 26 it becomes the sum of r[x][0..y] down its
   column. Sums are exact.
3. Inverse colour transform. When the TU's ``colour_transform`` bit and
   ``act_enable`` are both set: t = r0 - (r1 >> 1), r0 = t + r1,
   r1 = t - (r2 >> 1), r2 = r1 + r2, with arithmetic shifts and exact sums.

Each reconstructed sample is Clip(0, 255, pred + r).

Sums are kept exact. The DPCM sum of a conforming stream stays inside 16
bits, and the tile does not clip it there, so a stream outside that range is
reconstructed with the exact sum.

Tools outside the tile
~~~~~~~~~~~~~~~~~~~~~~

The tile implements none of intra_smoothing_disabled_flag, transform-skip
rotation, cross-component prediction or extended precision processing, which
the sequence must leave at 0. Lossless CUs (cu_transquant_bypass_flag) are
handled upstream: their residual arrives with the DPCM already applied and
``transform_skip`` clear, and ``boundary_off`` set when implicit DPCM is
enabled. When a CU uses the colour transform, upstream also sends the chroma
mode that the standard infers for it.

``boundary_off`` follows the screen-content edition, in which both of its
causes also remove the DC filter. (The range-extension reference software
kept the DC filter for implicit DPCM with transquant bypass, and a 4x4 DC TU
with top row 100 and left column 140 then gives row 0 as 120 115 115 115
rather than all 120.)

Pass-through bus
----------------

In ``func`` (``scan_en`` at 0), ``xbus_out`` sampled at a rising edge equals
``xbus_in`` sampled two rising edges before. Its two stages are never reset and
never stall. With ``scan_en`` at 1 the stages are part of the scan chains and
``xbus_out`` carries chain data.

Reset
-----

``rst_n`` is sampled at the pin register and then reaches every unit through
one more reset register. Call E the rising edge that first samples ``rst_n``
low and H the one that first samples it high again. A unit is in reset at
every edge from E+2 through H+1, and any number of cycles low is a full
reset. The link controls behave as follows.

===================== =========================================================
Signal                At a reset
===================== =========================================================
``cmd_ready``,        Low at every edge from E+2 through H+2, so no packet or
``res_ready``         residual beat is taken while a unit is in reset. A
                      transfer at E+1 or earlier is taken and then discarded
                      with everything else in the tile. From H+3 on they
                      follow the restart rules below.
``rec_valid``         Low at every edge from E+2 until the first reconstructed
                      beat after the reset. A beat offered at E+1 or earlier
                      may still be taken there.
===================== =========================================================

For example, with ``rst_n`` low for one cycle, H is E+1 and the readies are
low at E+2 and E+3. A packet offered at E+2 that is not a picture start is
taken at E+4.

Reset clears the command queue, the residual buffers, the prediction and
reconstruction pipelines and the configuration. It leaves the line buffer,
neighbour store and transpose contents as they were, since no TU reads them
before writing them again. The pass-through stages are not reset.

The tile may be reset alone while its neighbours keep sending, so the next
picture on each link is the first one whose picture start the tile had not
taken. After a reset the tile takes no picture start on either link until it
has compared the two picture numbers. It looks at each packet and each beat
at an edge where that link's ready is low, and takes it two edges later
unless it is a picture start (a TU command with ``picture_start``, or a beat
with ``res_picture_start``). Until the links are started it therefore takes
at most one packet and one beat in every three edges. Configuration packets
are applied, and TU commands and residual beats without a picture start are
discarded. A picture start is held on its link with the ready low. Once
both links hold one, and every packet before the command link's has been
decoded, the tile compares the numbers. Since neither start is taken before
both are offered, neither link may wait for a transfer on the other before
it offers its next picture start.

* When the numbers are equal and a configuration packet has been taken since
  the reset, both links start on that picture.
* When the numbers are equal and no configuration packet has been taken
  since the reset, the picture's configuration went before the reset. The
  tile discards that picture on both links and compares again.
* When the residual number is ahead of the command number (by 1 to 7,
  modulo 16), the tile discards TU commands up to the next command with
  ``picture_start`` and compares again.
* Otherwise the residual link is behind (by 1 to 8), and the tile discards
  residual beats up to the next ``res_picture_start`` and compares again.

A picture start is thus taken before the links are started only when the
comparison discards it, at an edge where the other link holds a picture
start or has just had one taken. A reset before the links are started
leaves both links where they were, so any number of resets, however close
together, meets the same pair of pictures.

From the start of the links on, the tile counts the picture starts it takes
on each link and keeps either link at most 6 pictures ahead of the other. It
holds ``res_ready`` low while the residual link has taken 6 more picture
starts than the command link, and ``cmd_ready`` low while the command link
has taken 6 more. Within that limit the residual link is also held by the
residual buffers, which take at most 512 beats ahead of their TU commands
whatever the TU sizes, and the command link by the 8-packet command queue.
The limit is reached only with very small pictures. With pictures of one 8x8
TU (16 beats) and the command link stopped after picture 3, the tile takes
the residuals of pictures 0 to 8 and the first two beats of picture 9, and
then holds ``res_ready`` low.

A reset therefore meets numbers that differ by at most 6, which the rules
above resolve. In the example, a reset finds picture 4 next on the command
link and picture 10 on the residual link. The tile discards the commands of
pictures 4 to 9 and starts both links on picture 10.

The first reconstructed beat after the reset has ``rec_picture_start`` high,
so the loop filter can abandon a picture that the reset cut short.

Throughput
----------

With ``rec_ready`` held high and input always offered, two 32x32 TUs where
the second reads no sample of the first leave 256 cycles apart (first beat to
first beat). A 4x4 TU that reads the edge of the 4x4 TU before it leaves at
most 14 cycles after that TU's first beat.

As built, the beats of one TU leave on consecutive cycles when no beat waits
for ``rec_ready`` from the second-last beat of the TU two before it to the
TU's own last beat, every residual beat of the TU is taken at least 7 cycles
before its first beat leaves, and the first residual beat of the next TU is
taken as early or only once the TU's last beat has left.

The other figures are the worst that the pair sweep (``make pairs``) finds.
It covers every pair of luma and chroma modes of both TUs for two
independent 32x32 TUs in the middle of a CTU row, and samples the other
cases.

============================================ ======= ===============================
Case                                         Cycles  Worst pair
============================================ ======= ===============================
Two independent 32x32 TUs, first beat to     326     modes 0/18 at (32,0), then
first beat                                           34/2 at (0,32), 64 wide
The same in a picture exactly 32 wide, the   385     modes 0/0 at (0,32), then 0/34
second at the top of a CTU row                       at (0,64), strong smoothing on
                                                     (374 with it off)
A 4x4 TU reading the 4x4 TU before it,       33      modes 10/26, then 32/19
first beat to first beat
Last residual beat of a TU at the port to    34, 53, modes 32/19, 0/33, 34/6 and
the first beat of the next TU that reads     82, 134 34/13 in the second TU, for
its edge (4x4, 8x8, 16x16, 32x32)                    N = 4, 8, 16, 32
============================================ ======= ===============================

Two independent 32x32 TUs leave exactly 256 cycles apart only when their
reference arrays fit in the reference files together. The latency figures
hold when the first TU's residual beats arrive last, one a cycle, so that
its prediction waits for each of them. A residual beat then leaves the rec
port 4 cycles after the residual port takes it. The specification document
gives the causes under "Throughput as built".

Where requests meet
-------------------

================================================ ==============================================================
Case                                             Outcome
================================================ ==============================================================
Configuration packet between a TU command and    The TU keeps the configuration of its command. The packet
its residuals                                    applies from the next TU command.
Configuration packet and TU command in           Not possible, since one link carries both. Order on the link
neighbouring cycles                              decides.
Residuals before their command                   The beats wait in the residual buffers (two 32x32 TUs for each
                                                 plane, 512 beats, whatever the TU sizes). When they are full,
                                                 or the residual link is 6 pictures ahead, ``res_ready`` falls
                                                 (see Reset).
Commands ahead of residuals                      Commands wait in the command queue. When it is full, or the
                                                 command link is 6 pictures ahead, ``cmd_ready`` falls.
``rec_ready`` low in the middle of a TU          The beat is held in the output register. The pipeline stalls
                                                 behind it and no beat is lost or repeated.
A TU that reads samples of the TU just before    The tile waits until those samples are reconstructed. The
it                                               result is that of strict TU order.
Line buffer read and write of one word           The write of the earlier TU's bottom row is done first, so the
                                                 later TU reads the new word.
Reference file write and read of one entry       Entries of the next TU's array are written only where the
                                                 current TU no longer reads, so the read sees the current TU's
                                                 sample.
A unit marked available that is not yet          Not a legal input. The tile reads whatever its stores hold.
reconstructed
Reset in the middle of a TU                      Described under Reset. Nothing of the cut-off TU leaves the
                                                 tile afterwards.
``scan_en`` high during ``func`` traffic         Not a legal input.
================================================ ==============================================================
