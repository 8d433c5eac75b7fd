Design review
=============

The plan was reviewed against the requirements before design work began,
and a second set of cases came from a later reading of the plan. Rows R11
and R12 come from a review of the throughput changes to the TU sequencer,
the reference fill and the transpose path (b2086eb to 9eab4d9). Each row
gives the failing case as it was shown, its severity, what changed, and the
run or test that covers it. Bench runs are named by their plusargs
(``test=workload`` and so on).

.. list-table::
   :header-rows: 1
   :widths: 6 40 12 24 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Horizontal-class TUs computed a whole column at a time wait a whole
       TU in the transpose path. With four 32x32 mode-10 TUs in a CTU, row 0
       needs column 31, so each TU starts about 510 cycles after the one
       before, and gathering whole columns takes 5,472 flops.
     - Blocks the 256-cycle target and the cell estimate
     - Strips of four rows, column by column inside a strip, gathered four
       rows by eight columns in two register sets a plane (1,536 flops).
     - ``test=workload`` (``tu32_cycles`` over horizontal-class 32x32 runs),
       gather flop count in the trial synthesis record
   * - R2
     - One mode per TU cannot express 4:4:4 chroma. Luma mode 26 with
       intra_chroma_pred_mode 2 needs mode 10 on planes 1 and 2, which got
       vertical prediction, smoothing and DPCM, and the planes no longer met
       in one beat.
     - Blocks the function
     - The TU command carries a chroma mode for planes 1 and 2. From 8x8 up
       every plane passes through its bank at one latency, and a 4x4 is
       aligned in flops.
     - ``test=random`` runs with chroma of the other class, transform skip
       and DPCM included
   * - R3
     - Strong smoothing on planes 1 and 2. A 32x32 planar TU with references
       alternating 100 and 101 and corner 100 gives 101 at x = 1 under
       [1 2 1] and 100 under the bilinear filter.
     - Blocks bit-exact function
     - Bilinear smoothing on plane 0 only. Planes 1 and 2 keep [1 2 1].
     - ``test=filters`` directed case
   * - R4
     - Three lanes cannot reach proportional throughput: a beat over the
       end of one row and the start of the next needs five entries from
       four ports, so a 32x32 TU takes 352 cycles against 341. A
       ``LANES``-deep DPCM prefix also sums the fourth position wrongly.
     - Blocks throughput if three lanes are chosen
     - ``LANES`` stays at 4. The DPCM prefix is four deep whatever
       ``LANES`` is.
     - Trial cell count and lane decision in ``runs/``, ``test=residual``
   * - R5
     - A reset of the tile alone in mid-traffic had no outcome. After 100 of
       256 beats of a 32x32 TU and a four-cycle reset, beat 101 was taken as
       the first beat of the next TU. Registers behind a gate enabled only by
       a transfer kept their values through a synchronous reset.
     - Blocks the function and the reset tests
     - The local reset is part of every gate enable where the group has a
       reset value. Picture starts on both links, and after a reset both
       links are dropped until a picture start.
     - ``test=reset``, four-state simulation after reset
   * - R6
     - Partly available segments could not be expressed. A 16x16 TU with
       left rows 0 to 7 inter and 8 to 15 intra under constrained intra is
       wrong with one flag either way.
     - Blocks constrained-intra streams
     - Availability as a bitmap of 8-sample units per segment and a corner
       bit.
     - ``test=random`` with random availability bitmaps
   * - R7
     - The dependent edge was written too slowly. 4x4 A at (0,0) and B at
       (4,0) in mode 3 read A's right column and four copies of (3,3).
       Written at cycle 4 through two ports they take cycles 4 to 7, and B's
       first row comes at cycle 12 against 10.
     - Costs the 10-cycle budget
     - Edge samples are written as their rows leave add and clip, and
       substitution copies come from clamping the read index.
     - ``test=workload`` (``tu4_dep_cycles`` over dependent 4x4 chains in all
       35 modes)
   * - R8
     - The pass-through is not two stages in shift, since the stage flops
       load their scan inputs.
     - Minor
     - The two-cycle pass-through is specified for ``func`` only, and the
       stages stay in the chains.
     - Pass-through check in every bench run, scan shift simulation
   * - R9
     - The 32x32 figure did not measure the target. Two mode-26 32x32 TUs
       with 33 fill cycles between them take 289 cycles each, while a
       first-to-last-beat figure still reads 256.
     - Blocks a target unseen
     - ``tu32_cycles`` is the interval between first beats of consecutive
       independent 32x32 TUs, and the next array is written into free
       entries through a rotating base.
     - ``test=workload`` and the goal on ``bench_tu32_cycles``
   * - R10
     - The pass-through pins sat beside the macro row. 84 um macros flush
       with the north edge of a 155 um core cover y = 71 to 155 um, so bus
       pins at 77.5 um lay beside the line buffers, and the end channels
       congested.
     - Costs routing margin
     - Bus pins centred on the logic band below the macro row, both stages
       at that height, macro pairs on shared channels of at least 20 um, and
       a core of about 240 x 160 um.
     - Floorplan check script in CI (pin sides and bands), congestion map of
       the trial placement
   * - S1
     - After a tile-only reset the links can restart on different pictures.
       The command for picture P has been taken but none of its residuals.
       The reset clears the queue, the tile then waits for P+1 on the command
       link while the residual link restarts at P, so P+1 is built from P's
       residuals or the link hangs.
     - Blocks the function after reset
     - A picture number on both links (``picture_id`` and
       ``res_picture_id``). After reset the link that is behind is dropped
       until the numbers agree. Each link is held at most 6 pictures ahead
       of the other, so the difference after a reset stays within what the
       4-bit numbers resolve. No picture start is taken on either link
       before the numbers are compared, so resets before the comparison
       move neither link.
     - ``test=reset`` (commands ahead, residuals ahead, links 10 pictures
       apart both ways, and two or three resets before the comparison with
       one link silent)
   * - S2
     - The transpose bank breaks the 10-cycle dependency budget from 8x8
       up. A dependent horizontal 8x8 has its eighth column at cycle 14 and
       its first row after the bank near cycle 17.
     - Costs the dependency budget at sizes the goals do not measure
     - None yet. The latency is measured at every size and listed as open.
     - ``test=workload`` figures ``dep_latency_4`` to ``dep_latency_32``,
       and ``make pairs`` over TU pairs
   * - S3
     - The tile cannot be told when the standard disables the boundary
       filters. An 8x8 mode-26 TU with top row and corner 100, left column
       140 and intra_boundary_filtering_disabled_flag set must predict 100
       in column 0, and the plan gave 120.
     - Blocks bit-exact function on such streams
     - ``boundary_off`` in the TU command turns off the DC and edge filters.
     - ``test=filters`` directed case, in the model and the bench
   * - S4
     - The loop filter cannot find the new picture after a tile-only reset,
       since the output had no picture mark.
     - Blocks recovery after reset
     - ``rec_picture_start`` with the first beat of every picture.
     - ``test=reset``
   * - S5
     - A configuration sent once per session is lost by a tile-only reset,
       and the tile restarts with every enable off.
     - Blocks the function after reset
     - A configuration packet is required ahead of every picture-start
       command, and after reset the tile waits for one before the picture
       start.
     - ``test=reset`` (configuration lost case)
   * - R11
     - A TU at the top of a CTU row reads its right neighbour's corner with
       its above segment, but since b2086eb it waits only for the TUs that
       hold its available units. In ``test=stall,seed=24`` (width 8), 4x4
       A at (0,64) has no unit available and is handed over while the 8x8
       at (0,56) is still in flight. A reads the old sample (3,63) and
       writes it into corner entry 1 with its first beat. 4x4 B at (4,64),
       mode 15 with only the corner available, is handed over once the 8x8
       has been written back and predicts 140 where 121 is expected.
       ``test=random,seed=40`` fails the same way with 8x8 TUs at (0,64)
       and (8,64). Both runs pass on a9ba843.
     - Blocks bit-exact function
     - A candidate at the top of a CTU row counts the TU that holds
       p[N-1][-1] as read whatever its availability bit says, because that
       sample becomes the next TU's corner. In a trial of that change
       alone both runs pass, as do ``test=random``, ``test=stall`` and
       ``test=overlap`` with seeds 41 to 60. The reference fill always
       makes the request whose answer carries that sample, even where its
       walk ends before it.
     - ``test=random,seed=40``, now among the bench's runs, and the
       top-of-row and late-request cases of ``test=handover``;
       ``test=stall,seed=24`` run by hand, since sign-off takes at most 12
       runs
   * - R12
     - Cases worked through the throughput changes and found correct: a
       32x32 followed by an array that does not fit beside it (same base,
       writes held by the live window), negative-angle modes followed by
       positive ones and the reverse, configuration packets between
       overlapped TUs, a reset between overlapped TUs, a TU at the right
       edge of a 3,840-wide picture, the transpose guard with mixed sizes
       and classes, output stalls while the next TU gathers, and the base
       wrapping past entry 64.
     - None
     - None needed.
     - ``test=random``, ``test=stall`` and ``test=overlap`` with seeds 10
       to 40 (apart from R11), ``test=config`` with seeds 10 to 40, and the
       bench's own runs. The right edge at 3,840, the base wrap and the
       reset of the new registers were checked in the RTL only.
