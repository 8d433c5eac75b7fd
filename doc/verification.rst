Verification
============

The tile is checked against a bit-exact reference model, ``ipr_model`` in
``model/ipr_model_pkg.sv``, written from the interface document and the
standard. Its rules were read against the H.265 reference software and
independent public decoders (the ITU-T text itself was not available here),
and it was cross-checked against a second model on about 14,000 random TUs
and against about 13,000 hand-worked samples. It decodes each raw TU command
itself, keeps the picture reconstructed so far, and returns the prediction
and the reconstruction of a TU.

Testbench
---------

``gandera_ipr_tb`` drives both input links independently, with legal streams
from ``tb/ipr_stream_pkg.sv``: a configuration packet before every picture
start, CTUs of 64x64 in raster order with a random quadtree in z-order,
availability computed from what is already reconstructed and then cleared
at random by units, and residuals of every range. It scores every output
beat in order against the model, checks the reset timing of the ready and
valid outputs, that a stalled beat holds, that no transfer is lost or
repeated, and ``xbus_out`` against ``xbus_in`` two cycles earlier in every
cycle. Every run has a watchdog. A failure line names the reset or the
directed case under way.

Reset timing is counted from E, the edge that first samples ``rst_n`` low,
and H, the first edge that samples it high again. The units are in reset
at edges E+2 to H+1. In the ``reset`` run ``cmd_ready``, ``res_ready`` and
``rec_valid`` must be low as sampled at each of those edges, so nothing is
transferred there, and both readies must be high again at H+2. The other
runs hold their power-on reset to the same timing, and ``workload`` also
the reset before each of its worst pairs.

In every run the beats of a TU must leave on consecutive cycles whenever
the interface document promises it (Throughput), which the bench decides
from the ports alone. The prediction does not wait for ``rec_ready``, and a
TU can start predicting as soon as the TU two before it has paired its last
beat at the reconstruction stage. The output and skid registers there hold
two beats, so from the second-last beat of a TU on, the TU after next can be
predicting while the TU between them waits at the output. The later strips
of that TU then wait for the bank reads of the TU between, and once
released they take about 20 cycles to reach the output queue, more than the
beats left to cover them. In the runs this gave up to 5 empty cycles at
beat 8 of an 8x8 that follows an 8x8, and at beat 32 of a 32x32 that
follows a 16x16. A stall on an earlier beat of a TU is over before the TU
after next can start, and from then on the TUs run as they would without a
stall. A residual beat that finds older beats waiting, as after a stall or
a late prediction, goes through the gather and word registers and a buffer
and reaches the rec port up to 10 cycles after it is taken, against 4 on
the direct path. A TU has at least 4 beats, so residual beats taken 7
cycles before its first beat are in time. A lone beat in the gather
register moves into the word register when the next beat arrives, so the
first residual beat of the next TU must not arrive while the TU leaves.
Seeds 1 to 60 of ``random`` and ``stall`` and 1 to 30 of ``overlap`` and
``config`` judge about 20,600 TUs this way and find no gap.

The bench tracks the true picture number of every command and residual
beat that the tile takes, so it predicts the restart after a reset from the
true numbers and not from the 4-bit ``picture_id``. After every reset of the
``reset`` run both links must start on the later of the two pictures that
they offer next.

================= ==============================================================
Run               What it covers
================= ==============================================================
``workload``      3840-wide picture, a CTU row and the start of the next, runs of
                  independent 32x32 TUs of both classes, dependent TUs of every
                  size, dependent 4x4 chains in all 35 modes, then the slowest
                  pairs of the pair sweep. Prints the throughput figures and
                  gives the activity for power.
``random`` 1, 2   narrow widths (8 to 344), chroma of the other class, random and
                  partial availability, reserved and mid-stream packets
``stall``         input gaps, back-pressure and long holds on every link
``config``        configuration packets between a TU command and its residuals
``reset``         reset alone in mid-TU, commands ahead, residuals ahead, a lost
                  configuration, a reset with a beat held at the output, then
                  with both links always offered: resets of 1 to 8 cycles in
                  mid-picture, the next picture's configuration packet offered
                  first at E+2, and pictures of one 8x8 TU with the residual
                  link 10 pictures ahead of the command link and the reverse
``edges``         four 8x8 pictures whose beats must leave one a cycle, first CTU
                  row, last CTU of a 3840 row, no neighbours, above-right bits
                  beyond the width
``residual``      transform skip and DPCM at -32768 and 32767 in both
                  directions, colour transform on and off
``filters``       strong smoothing on plane 0 only, ``boundary_off``, DC filter
``overlap``       the next TU filled while the TU before it still reads the same
                  reference entries: a 32x32 planar TU followed by a 16x16 of
                  mode 21 or 20 that opens the next CTU, and the last 32x32 of
                  a CTU row followed by the first of the next row, with residual
                  gaps and output stalls
``handover``      first, a 32x32 at (32, 0) that reads the 32x32 to its left
                  while the 8x8 of the picture before writes its bottom row to
                  the line buffer, and nine small pictures whose CTU rows open
                  with TUs of every size and mode class. A 320-wide picture
                  follows whose CTUs each end in a 32x32 with no neighbours
                  and modes 2 to 9, and the first of these asks late for the
                  above chunk holding p[31][-1] because a bottom-row
                  write-back has the line buffer. All of them must leave.
                  Then picture turns with the output free: a 16x16 planar TU
                  that closes a picture followed by a 32x32 of mode 10 to 17
                  that opens the next, timed from first beat to first beat
``random`` 40     a top-of-row TU with no unit available handed over while the
                  TU that writes p[N-1][-1] is still in flight, and the TU to
                  its right reading that sample as its corner (design review
                  R11). ``stall`` with seed 24 shows the same case, and is
                  left out only because sign-off takes at most 12 runs.
================= ==============================================================

The ``workload`` run ends with the slowest pairs that the pair sweep
(``make pairs``) finds on the RTL, each in a picture of its own. As in the
sweep, each pair starts from a 4-cycle reset with both links offered in
every cycle and ``rec_ready`` high. There are three independent 32x32 pairs
(in mid-row, at the top of a CTU row, and two TUs in a picture 32 samples
wide with strong smoothing on, where the second waits for the first under
the top-of-row corner rule and its fill then runs the first pass for the
smoothing decision)
and one dependent pair of each size, whose second TU reads the first
through its left units. Each dependent pair then runs again with late
residuals. The beats of its first TU after the picture-start beat are held
until the cycle at which its last beat left in the first run, and are then
offered one a cycle, so the prediction waits for every beat and each beat
leaves 4 cycles after it is taken.

The figures are taken over consecutive TUs of one picture, and the run
prints the pair that gave each of them:

================== ===================================================== ===============
Figure             Measures                                              RTL
================== ===================================================== ===============
``tu32_cycles``    first beat to first beat, independent 32x32 TUs       385
``tu4_dep_cycles`` first beat to first beat, dependent 4x4 TUs           33
``dep_latency_N``  edge that takes the first TU's last residual beat to  34, 53, 82, 134
                   the dependent TU's first beat, late residuals only
``dep_gap_N``      first TU's last beat to the dependent TU's first beat 30, 49, 78, 130
================== ===================================================== ===============

The 385 comes from the pair at width 32 (374 with strong smoothing off).
The other two independent pairs give 326, and the random part of the run
gives 307. The RTL column lists N = 4, 8, 16 and 32 in turn.

The ``reset`` run opens with 12 pictures (0 to 11), and its fifth reset is
applied once the residual link has passed the second TU of picture 9. The
command link is held ahead of the configuration packet of picture 11 until
that reset is over, because the tile needs a configuration packet and a TU
command with ``picture_start`` after it to restart. Without the hold, seeds
25 and 28 (where pictures 9 and 10 hold two TUs each) sent both packets
before the reset, and the tile then kept the first residual beat of picture
11 waiting for a command picture that never came, as the Reset section of
the interface document specifies. The scenario also waits for a beat
offered while ``rec_ready`` is already low, so that a beat is held on the
output at every seed.

The second reset leaves the command link short of the configuration packet
of picture 4, 5 or 6, depending on the seed. Once that reset has acted, the
third scenario (residuals ahead) holds the command link after the first TU
of the first picture whose configuration packet has not been sent, and the
residual link runs through the picture after it up to the next picture
start. The fourth scenario then loses the configuration of the picture after
the one the tile restarts on. It also waits for the tile to run again before
its reset, because the command queue can take that configuration packet long
before the residual link reaches the restart. With the hold fixed in picture
4, the command link stopped as soon as the third scenario began at seeds 4,
7, 8, 11, 12, 16, 23, 25, 27, 31 and 40 of seeds 1 to 40, so neither the
second nor the third scenario restarted the tile, and at seeds 20, 32 and 35
the fourth reset came before the third scenario's restart. Each of those
runs passed.

The bench counts restarts and picture starts without configuration
between one reset and the next, and the run fails unless each reset is
followed by its case:

========================= ====================================================
Reset                     Required before the next reset or the end
========================= ====================================================
1, reset alone            a restart
2, commands ahead         a restart with the residuals behind
3, residuals ahead        a restart with the residuals ahead
4, configuration lost     a restart and a picture start without configuration
5, beat held              a restart, and a beat held on the output when the
                          reset is applied
6 to 13, 1 to 8 cycles    a restart
14, configuration at E+2  a restart on the picture whose configuration packet
                          was offered at E+2, and that packet offered there
15 and 17, links at       a restart with equal numbers
picture 0
16, residuals far ahead   a restart with the residuals ahead
18, commands far ahead    a restart with the residuals behind
19, 22 and 26, start of   a restart with equal numbers
a segment
20, 23, 24, 27 and 28,    no restart
another reset follows
21 and 25, residuals      a restart with the residuals behind, on picture 16
silent                    of the segment
29, commands silent       a restart with the residuals ahead, on picture 10
                          of the segment
========================= ====================================================

Resets 6 to 29 are applied with both links offered in every cycle, unless
a case stops one, and ``rec_ready`` high. Resets 6 to 13 come in the middle of a picture, while
both links are inside it. For reset 14 both links wait at the start of a
picture, and the command link is freed so that the picture's configuration
packet is offered first at E+2. It must be taken after the reset and the
picture must run.

Resets 15 to 18 use pictures of one 8x8 TU of modes 0/0 with no
neighbours, so each TU predicts 128 and its samples show which residuals
were added. Reset 15 is applied with both links at picture 0 of a segment of
32 such pictures. The command link then runs up to the configuration packet
of picture 4 and the residual link up to picture 14, or as far as the tile
takes them, and reset 16 is applied for 2 cycles with both links offered
again from the third cycle after it. Resets 17 and 18 do the same with the
links the other way round. A wrong pairing is reported with the picture
whose residuals came out. The lead limit of 6 pictures (interface document,
Reset) stops the leading link, so reset 16 finds picture 4 next on the
command link and 10 on the residual link. Reset 18 finds 11 and 4. The
configuration packet of picture 10 went before that reset, so the tile
compares the numbers of pictures 10 and 4, 6 apart, and then drops picture
10 on both links.

Resets 19 to 29 are applied before the picture numbers are compared, in
three more segments of 32 such pictures numbered from 0. Each segment starts
with a reset with both links at picture 0 (19, 22 and 26). In the first two
the residual link then stops after picture 8 while the command link runs on
until the lead limit holds it, and the tile is reset two (20, 21) or three
(23 to 25) times, 300 cycles apart, with only the command link offered. The
residual link is offered again 300 cycles after the last reset. In the third
segment the command link stops after picture 3 and the residual link runs
on, with three resets (27 to 29). A reset that another follows before any
restart must have no restart of its own. On the RTL before the restart rule
of the interface document, reset 21 built picture 21 of its segment from the
residuals of picture 9, and reset 29 built picture 12 from those of
picture 20.

In every run, from each reset until the bench's model has started both
links, the bench checks at the ports that both readies are low at every
edge from E+2 through H+2, that a packet or beat is taken only two edges
after an edge where it was offered with its ready low, and that a picture
start is taken only at an edge where the other link offers one or had one
taken at the edge before. At the edge that starts the second link, the
first link may already take its next packet, so only picture starts are
judged there.

The bench was first run against a behavioural stand-in built on the model
and against broken stand-ins (a wrong sample, a lost or repeated beat, a
wrong ``rec_picture_start``, a one-cycle pass-through, a beat that changes
while stalled, early ``cmd_ready`` after reset, configuration not cleared by
reset, no picture-number alignment, configuration taken at residual time).
It failed on each.

Coverage and mutants
--------------------

The sign-off command measures line and branch coverage over all runs and
draws mutants of the RTL. Both checks pass on the RTL and bench of
29021d1 (``signoff run --only lock,design,bench,coverage,mutants``):

=============================== ==================================
Measure                         Result
=============================== ==================================
Lines                           1,527 of 1,529 (99.9%)
Branches                        610 of 612 (99.7%)
Mutants over all modules        29 of 30 caught
Mutants in control logic        19 of 20 caught
Simulation time, all 12 runs    10 to 16 s
=============================== ==================================

The lines and branches left are the ``default`` arm of the reference fill's
state machine and one ``else`` of the decoder's restart, which no input
reaches.

The ``overlap`` run catches ``head_live_index[3]`` stuck at 1 in
``ipr_ref_fill``. The first entry that a 16x16 of mode 21 or 20 projects is
index -9 or -11, which in the file of a 32x32 planar TU just before it is
p[-1][8] or p[-1][10], read by its third strip. With the bit stuck that
write leaves the queue during the second strip, and row 8 or 10 of the
planar TU comes out wrong. The sequencer holds back a TU whose reference
samples touch a TU in flight, whether they are marked available or not.
Inside a CTU row, only a TU of 16x16 or less that opens a CTU can therefore
be filled under the 32x32 that closed the CTU before it, while a 32x32 can
follow a 32x32 at the start of a picture, or of a CTU row in a picture
wider than 64 samples. Residual gaps and
output stalls do not move the fill against the reads, because a TU issues
one group every cycle once it has started, but the run keeps them so that
the order is also seen under back-pressure.

The ``handover`` run catches ``index >= live_low[m]`` stuck at 1 in
``ipr_ref_fill``, which changes no sample and only holds back fill writes to
entries that the TU in flight no longer reads. Its nine pictures are 32
samples wide and 64 high. Each closes with a 16x16 planar TU at (16, 48) and
opens with a 32x32 of mode 10 to 17, which has no neighbours and so is
filled while the planar TU is predicted. The 32x32's base is 33 entries
ahead, so its first writes fall on index 0 and -1 to -12 of the planar
file, the corner and p[-1][0] to p[-1][11]. The planar TU never reads the
corner from the file, and it frees the side entries four at a time as its
strips move down. The RTL writes them during the planar TU's last three
strips, and the fill of the 32x32 ends one cycle before the planar TU has
left the transpose. With the term stuck, these writes wait until the planar
TU has issued its last group, and the 32x32 starts predicting 6 cycles
later. With ``rec_ready`` held high and both input links always offered,
the run requires every 32x32 to leave at most 109 cycles after the planar
TU, first beat to first beat. The RTL gives 109 at all eight turns and the
mutant gives 115, so the run fails with ``picture turn: ... leaves 115
cycles after the planar TU closing the picture before, limit 109``. The
limit is the RTL's own figure, so a change that makes the fill slower or
the output later fails this run as well and has to set it anew.
The sign-off draw holds this mutant twice, among all modules and in control
logic, and the run catches both.

In the other runs the writes that this mutant holds back are done before
the TU in flight has left the transpose. We compared the cycle of every
transfer on the three links, unmutated RTL against the mutant, and found
them the same in all of those runs. The picture turn shows the mutant
because the 32x32 has a long fill and the planar 16x16 leaves the transpose
soon after its last group.

The survivor in control logic is ``ipr_tu_sequencer``, ``store_right``
stuck at 1. Every
write-back beat writes its last position into the neighbour store, and the
last beat of the row then overwrites it. A TU reads row r of the store as
available only when that sample lies in the TU just to its left, which the
sequencer lets complete before the read. A TU that wrote row r after that
one and before the reader would have to lie at or right of the reader's
left edge and ahead of it in decoding order, which z-order inside a CTU and
raster order of CTUs rule out. This also holds for the row 64 lines away,
which shares the store row, for widths of one CTU or less, and after a
reset. So the extra writes come only from TUs that the correct write
follows, and a wrong value can only be read at a position that is marked
unavailable and is substituted. The store write has no handshake, so the
mutant cannot move a transfer either. All runs, with widths from 8 to 3840,
pass with this mutant, and the cycle of every transfer on the three links
is the same as with the unmutated RTL. The same holds for further random
streams of other seeds, for CTUs whose first and last TUs have random sizes
and modes, and for picture turns of random sizes and modes. By the argument
above no legal stream can show this mutant at the ports, so it stays on the
list of open items.

The survivor in the draw over all modules is also in ``ipr_tu_sequencer``.
It is bit 9 of ``column_first + 12'(entry_n)`` stuck at 0, in the subtraction
that gives the lowest cell of an in-flight TU, counted from the candidate's
top edge, when the hazard check compares it with the candidate's left column.
This mutant changes no hazard decision for any register value, so no test
can catch it. ``column_first`` is the entry's top edge less the candidate's.
Both are 10-bit fields in 4-sample cells, so ``column_first`` lies between
-1023 and 1023, and ``entry_n`` is 1 to 8. A sum with bit 9 set is then
either 512 to 1031 or -512 to -1. In the first case ``column_first`` is at
least 504, which puts the entry below the candidate's left column (16 cells
at most), so ``unit_span`` returns no units with or without the bit. In the
second case clearing the bit leaves the sum negative, and the span is empty
again. The bit would only count at a sum of -1536. Cleared, that becomes
-2048, the subtraction of 1 wraps to 2047 and the span covers the whole
column. That needs the candidate 1536 + ``entry_n`` cells (more than 6,100
samples) below the entry, which no 10-bit ``y`` can express. The row term on
the line above has the same form with ``x`` in place of ``y``, and the same
holds for it. The picture width plays no part, so a TU at the right edge of
a 3840-wide picture does not reach the bit either.

``make hazard-equiv`` proves this with Yosys (``scripts/hazard_equiv.sh``).
It sets bit 9 to 0 in all 16 span ends of the eight table entries and proves
every signal of the sequencer, ``hazard_next`` included, equal to the
unmutated module. Every register is a free input of the proof, so it covers
every state, reachable or not, and because each span end feeds only its own
entry's hazard bit, it covers each single mutant as well. With the bit stuck
at 1 instead, the proof fails on ``hazard_next``, which shows that it sees
the bit. Sign-off's own proof runs on the whole tile and does not decide
within its time limit, so the mutant remains on its list as a survivor.

Own checks
----------

``make xcheck`` runs the RTL in Icarus with every flop and memory at X,
applies the reset and checks that no control output is unknown afterwards.
``make xcheck-bad`` shows it failing with the reset never applied and with
one reset removed. ``make scan`` traces each chain from ``scan_in[i]`` to
``scan_out[i]`` in the placed netlist and shifts a pattern through all 16 at
once, and ``make scan-bad`` shows it failing on a cut chain and on a flop
whose SE is tied low. ``make check`` holds the placed design to the
floorplan and scan targets, and ``make check-bad`` shows it failing on a
settings file that routes signals on M9.

The four-state check on a synthesized netlist reports an unknown
``rec_valid`` that the RTL does not have. Synthesis folds the reset of two
fill counters into a gate pair whose function is ``~Q & Q``, which is 0 in
silicon and stays X in a four-state simulation, so the check is judged on
the RTL.

Netlists
--------

On final-1 every bench run passed on the synthesized netlist from three
random starts and from all ones, and every run failed on the final netlist
by one code value in plane 1. The equivalence check found the cause: 15
``sum_ab`` registers of plane 1 lane 3 took an operand from another flop
after the tree stage's scan restitch, which the scan shift does not see,
because the chain itself stays whole. With the restitch fixed, final-2
passes the equivalence check and every gate-level bench run on the final
netlist (``runs/final-2.rst``), and so do final-3 and final-5. Against the
RTL, 1,182 registers are reported different on final-3 and final-5, and 1,178 on the
floorplan netlist of the same synthesis, so the figure comes from
synthesis and not from the layout. 258 of them are proved different: 90
bits of ``u_residual_path.rsd_data`` and the ``stage1_carry`` registers of
lanes 1 to 3 in each plane, next to 12 constant carry bits that synthesis
dropped. The other 920 are unmatched registers of ``u_predictor``, next to
34 RTL registers (``u_predictor.angle``) that synthesis merged. Outputs,
clocks, resets and macro inputs are proved equal.

The check pairs each flop with the RTL register of the same name, and it
starts every register that no reset sets at 0. Synthesis defeated both. Its
memory passes renumbered ``stage1_carry`` after dropping the constant lanes,
packed the two ``angle`` words into one and moved the mode registers behind
the angle table, and ``opt_dff`` removed nine flops whose input is a
constant 1 and which have no reset. Synthesis now maps register arrays to
flops before those passes, and the RTL ties the constant bits off
(``runs/synth-2.rst``). On final-8's tree-stage database (RTL of 01d8b3f)
the check passes: of 54,550 compare points, 197 rest on 20,000 random
cycles where the proof is incomplete and the rest are proved, with
``scan_en`` at 0 and the scan outputs not compared (``runs/final-8.rst``).
On final-8's final database, in its whole sign-off run, it passes again,
with 199 of the 54,550 compare points on random cycles. On final-10's final database (after the fix ECO) it passes
once more: 17,574 of 17,773 registers' next states proved, the rest on
random cycles (``runs/final-10.rst``). On final-14's and final-15's final
databases (the head RTL as a functional ECO on final-12's routed database,
and that result mended) it passes with 17,741 of 17,940 registers' next
states proved and the rest on random cycles, and ``equiv`` proves all
17,608 flops equal to the head's synthesis (``runs/final-14.rst``,
``runs/final-15.rst``).
