Gandera-IPR specification
=========================

Gandera-IPR is the intra prediction and reconstruction tile of a
remote-desktop HEVC decoder pipe, two of which sit on each decoder chip. It
is one flat hard macro, ``gandera_ipr``, on ASAP7 with one clock domain at
941 ps (1.0625 GHz), closed at SS, 0.63 V, 100 C. The ports, packets and
function are in the interface document. This page describes how the tile is
built: its units, memories, pipeline, clocking, reset and floorplan.

Units
-----

================================ ========================= ======================================================
Unit                             Module                    Contents
================================ ========================= ======================================================
Packet decoder                   ``ipr_cmd_decoder``       command queue, configuration registers, reset restart
TU sequencer                     ``ipr_tu_sequencer``      TU order, dependence on TUs in flight, neighbour reads
Line buffer                      ``ipr_line_buffer``       four 256x128 SRAMs, read and write scheduling
Neighbour store                  ``ipr_neighbour_store``   left column of 64 rows for each plane, corner store
Prediction                       ``ipr_predictor``         reference fill, reference files, lanes and transpose
Reference fill                   ``ipr_ref_fill``          substitution, [1 2 1] and strong smoothing, projection
Reference register files         ``ipr_ref_regfile`` x3    65 entries of 8 bits, ``LANES`` + 1 read ports, 2 write
Prediction lanes                 ``ipr_pred_lane`` x12     planar, DC, angular, DC and edge filters
Transpose path                   ``ipr_transpose``         three 128x64 banks and their gather registers
Residual path                    ``ipr_residual_path``     three 256x128 residual buffers, transform-skip scaling,
                                                           implicit DPCM, inverse YCgCo-R
Reconstruction                   ``ipr_recon``             add and clip, output register, edge write-back
Pass-through                     ``ipr_xbus_pipe``         two 288-bit register stages
Wrappers                         ``ipr_sram_256x128``,     SRAM macros with registered read data, ``ICGx1`` clock
                                 ``ipr_sram_128x64``,      gates
                                 ``ipr_clock_gate``
================================ ========================= ======================================================

``LANES`` is 4. Each plane has four lanes, which compute four adjacent
positions along the prediction direction in one cycle and so read five
consecutive reference entries.

Data flow
---------

The packet decoder takes both packet kinds from the command link. A TU
command becomes a descriptor (``ipr_pkg::tu_desc_t``) that carries the
command fields and a copy of the configuration in force. The decoder keeps
two queues of descriptors, one for the TU sequencer and one for the residual
path, so that prediction and residual processing run independently.

The TU sequencer masks the availability bits by the picture width, waits
until every TU in flight whose samples the next TU reads has been written
back, and then hands the descriptor to the prediction unit. Only the
available units and the available corner count as read, so a TU whose
units over the TU before are marked unavailable is filled while that TU is
still predicted. A TU at the top of a CTU row also counts the TU that holds
p[N-1][-1] as read, whatever that unit's bit says, because it captures that
sample as the corner of the TU to its right. The prediction unit asks the sequencer for the raw neighbour samples, fills the three
reference files, and streams predicted beats in raster order, all three
planes of a position in one beat. The residual path streams residual beats
of the same TUs in the same order. Reconstruction pairs the two streams beat
for beat, adds and clips, and loads the output register. Every beat that
enters the output register is also sent back to the sequencer, which writes
the TU's right column into the neighbour store and its bottom row into the
line buffer.

Neighbour storage
-----------------

The line buffer is a rolling row store. A word of bank b at address a holds
positions x = 16a + 4b .. 16a + 4b + 3 of all three planes (96 of the 128
bits), so 240 words of each bank cover 3840 samples and one cycle reads any
16 consecutive positions that start at a multiple of 4. Each TU writes its
bottom row at its own x. Because TUs arrive in z-order inside CTUs in raster
order, the last row written at any column above a TU is always the row just
above it, and at the start of a CTU row the buffer holds the bottom edge of
the row above.

The neighbour store holds, for each plane, the last reconstructed sample of
each of the 64 rows of the current CTU row (the rightmost column written so
far). Each TU writes its right column there. A TU's left column is therefore
the right column of the TU or TUs to its left, in this CTU or the one before.

The corner sample (x0-1, y0-1) can be overwritten in both stores before a TU
that needs it runs. With A at (0,0), B at (4,0), C at (0,4) and D at (4,4),
all 4x4, C overwrites column 3 of the line buffer and B overwrites row 3 of
the neighbour store, so D's corner (3,3) is in neither. The corner store
keeps corners by diagonal. With (gx, gy) the position of a TU in 4-sample
units inside the CTU row (gy from 0 to 15), the corner of a future TU at
(gx, gy) is kept in entry (gx - gy) mod 32. A TU at (gx, gy) of size N
writes the bottom-right sample of each 4x4 cell of its right column and its
bottom row, which are the corners of the TUs that can start next to it, into
the 2N/4 - 1 consecutive entries from gx - gy - N/4 + 1 to gx - gy + N/4 - 1.
At most one such sample is in any output beat. A TU at the top of the CTU
row also keeps the last sample of its above segment, read from the line
buffer, for the TU that will start to its right, and writes it into entry
gx + N/4 with its own first write-back beat (which carries no cell corner).
The sequencer takes it from the answer to the fill's request for the above
chunk that holds it, which the fill makes before it is done even where its
walk ends earlier (a 32x32 TU whose two modes have positive horizontal angles).
Writing it when it is read is too early. At width 200, TU (192,56) of size 8,
the last of the row above, is still in flight when TU (0,64) reads sample
(3,63) into entry 1, and its corner for cell (49,15) lands in entry
34 = 1 mod 32 afterwards. Only one such sample is held at a time, so a
top-of-row TU is handed over only once the top-of-row TU before it has
written its first beat.

Apart from that case, this works because decoded cells form a staircase: in z-order inside a CTU,
and in raster order of CTUs, every cell up and to the left of a decoded cell
is decoded. A diagonal therefore meets the edge of the decoded region once,
and the live corners of the current CTU and of the next one lie on 32
consecutive diagonals (from 16c - 15 to 16c + 16 for CTU c), so no two live
corners share an entry.

Internal interfaces
-------------------

All links between units are valid/ready unless noted, with the transfer at a
rising edge where both are high.

Decoder to sequencer and to residual path
  ``seq_desc_valid``, ``seq_desc_ready``, ``seq_desc`` and
  ``rp_desc_valid``, ``rp_desc_ready``, ``rp_desc`` (each a ``tu_desc_t``).
  Both queues carry every TU in command order.

Sequencer to prediction
  ``fill_valid``, ``fill_ready``, ``fill_desc`` (a ``tu_desc_t`` with the
  availability masked by the width). The sequencer raises ``fill_valid``
  only when every sample that the TU reads is in the stores.

Neighbour reads, prediction to sequencer
  ``nb_req_valid``, ``nb_req_ready``, ``nb_req_segment`` (0 for the above
  and above-right samples p[0..2N-1][-1], 1 for the left and below-left
  samples p[-1][0..2N-1]), ``nb_req_chunk[1:0]`` (16 samples from the
  corner outward, chunk k holding indices 16k to 16k + 15). The answer comes
  exactly two cycles after the accepted request on ``nb_rsp_valid``,
  ``nb_rsp_data[383:0]`` (index i of plane c at ``[c*128 + i*8 +: 8]``) and
  ``nb_rsp_corner[23:0]`` (plane c at ``[c*8 +: 8]``), with no ready. Only
  the requests of the TU last handed over are served, in order. Values at
  unavailable positions, and beyond index 2N - 1, are not specified.

Prediction to reconstruction
  ``pred_valid``, ``pred_ready``, ``pred_data[95:0]`` laid out as
  ``rec_data``, and ``pred_last`` on the last beat of a TU.

Residual path to reconstruction
  ``rsd_valid``, ``rsd_ready``, ``rsd_data[119:0]`` (position p of plane c
  at ``[c*40 + p*10 +: 10]``, saturated to -512..511 after the colour
  transform, which leaves every clipped sum unchanged), ``rsd_last`` and
  ``rsd_picture_start`` on the first beat of a picture.

Write-back, reconstruction to sequencer
  ``wb_valid`` and ``wb_data[95:0]``, with no ready: every beat in the cycle
  it is taken into the output register or the skid register behind it, in
  TU order.

Restart, decoder and residual path
  ``res_sync_valid`` and ``res_sync_id`` (a beat with
  ``res_picture_start`` waits at the residual port, not taken),
  ``res_sync_go`` (start on it) and ``res_sync_drop`` (take it and discard
  the picture up to the next start). The decoder compares the number with
  that of the TU command waiting at its own port, once its queue is empty.
  The residual path reports ``res_picture_taken`` for each beat with
  ``res_picture_start`` taken at the port, and from the start of the links
  the decoder clears ``res_picture_room`` while the residual link is 6
  pictures ahead of the command link. The decoder also sends ``rp_dpcm_row``, ``rp_dpcm_column`` and ``rp_size_select``,
  decoded from each descriptor, so that the residual path takes them from
  registers.

Every input except ``rec_ready`` is registered at the pin. ``rec_ready``
drives the enable of the output register and its skid register directly,
because the output register must know at the same edge whether its beat was
taken. It reaches no output without a register between.

Every unit has ``clk``, its own synchronous reset ``rst_n`` from the reset
registers, and ``scan_en`` for the test enable of its clock gates. The
decoder, the residual path and reconstruction also take ``rst_pin_n``, the
pin register's output, which clears ``cmd_ready``, ``res_ready`` and
``rec_valid``.

Memories
--------

========================== ====================== =========================================================
Instances                  Macro                  Use
========================== ====================== =========================================================
``u_line_buf[0..3]``       ``fakeram_256x128``    bank b of the line buffer, 240 of 256 words used
``u_res_buf[0..2]``        ``fakeram_256x128``    residuals of plane c, eight 16-bit values a word, two
                                                  32x32 TUs
``u_xpose_bank[0..2]``     ``fakeram7_128x64``    predictions of plane c, eight samples of one row a word
========================== ====================== =========================================================

The SRAMs are single-ported. Each wrapper registers the read data at the
edge after the macro gives it, so an address presented in cycle t gives data
from a register in cycle t + 2. The macros' read data comes 218 ps after the
edge in the typical view, which is the only view, and is timed with a 10%
derate.

Prediction schedule
-------------------

The reference fill asks for the neighbour chunks of a TU in substitution
order (the left chunks from the far end, then the above chunks) and walks
each answer two samples a cycle through substitution, [1 2 1] or strong
smoothing, and projection of the other side for negative angles, writing
two entries a cycle into each plane's reference file. Only two chunks are
held at a time. A first pass reads the substitution seed when the first
sample is unavailable, and the five flatness samples when strong smoothing
can apply. A 4x4 or 8x8 TU has one chunk a segment, so both chunks of its
first pass stay in the slots for the walk. An earlier version staged all
129 samples of each plane in a line of 3,096 flops and missed the clock by
about 1 ns (runs place-1 and place-2). The fill of the next TU overlaps the
prediction of the current one, and its writes wait only for entries that
the current TU still has to read.

Each array is placed in the file relative to the array of the TU before.
When the entries that the TU before reads and the entries that the new TU
writes add up to at most 65, entry 0 of the new TU goes just far enough
above the highest entry read by the TU before that its lowest entry lands
on the first free one, and none of its writes waits. Two mode 10 TUs of
32x32, for example, read entries 1 to 32 and write entries 0 to 32, so the
second array starts at entry 33 of the first. Otherwise entry 0 goes 2N + 1
entries above that of the TU before, where the side and projected entries
next to the corner, which the TU before frees first, are written first. The
live window that holds writes back ends at entry N for modes 10 and 26 and
at N + ((N * angle) >> 5) + 1 for positive angles, the last entries read
with a weight other than 0.

The placement is worked out from the registered mode constants in the three
cycles after the fill decodes the TU: first the depth and the highest entry
of the new array, then its offset from the array of the TU before, and last
its base. The first write reaches the address stage five cycles after the
decode at the earliest, so the base is in place a cycle ahead of it. Worked
out in the decode cycle itself, the chain from the mode registers through
the angle table to the base missed the clock by 294 ps after synthesis and
floorplan at SS. The neighbour requests take the TU size from a register of
their own, loaded from the descriptor when the fill starts, because the
fill's size register drives the whole decode and its buffer tree would
otherwise sit ahead of the line buffer address.

Prediction issues one group of four positions a cycle on every plane (256
cycles for a 32x32 TU). A group passes through four stages: read addresses,
read ports into the lane input registers, interpolation, and rounding with
the boundary filters. Groups walk strips of four rows and blocks of eight
columns, so every plane, whatever its class, fills a gather set of four rows
by eight columns in eight cycles. The set is written to the plane's
transpose bank as four row words within the eight cycles that the other set
takes to fill, and strips are read back in raster order, so all three
planes of a position leave in one beat. A bank read that is ready goes
ahead of a write unless the set would then not be written in time, so a
32x32 TU leaves in 256 consecutive cycles. A 4x4 TU leaves straight from
its gather set.

The next TU issues its first group in the cycle after the last group of the
TU before. Its mode decode follows the groups into the address stage, and
its extra samples and DC value are taken two cycles after it starts, when
the last group of the TU before has passed the lane inputs, so the fill
after it starts a cycle later. The transpose path keeps gathering, bank
reads and beats each on its own TU, with two TUs in it at most, and a 4x4 TU
goes through it alone because it holds gather set 0 until it leaves. While
the TU before still has bank words to read, a group waits at issue if its
strip would end above the next word to be read, since its bank writes could
otherwise overtake the reads when the output is held.

The start of the next TU clears its slot in the transpose path and opens
several clock gates in the same cycle, so it is kept short. The predictor
holds two values for the group about to issue, a flag for the last group of
the TU and the bank word at which the group's strip ends, and updates both
as groups issue. The start then waits on registers and one 8-bit compare
with the transpose path's read word, not on the group decode.

Each read port has its own address. Ports 0 to 4 read five consecutive
entries for angular modes. For planar, DC and the mode 10 and 26 edge
filters, port 4 reads the side sample p[-1][y] (or p[x][-1]), and the
far samples p[N][-1] and p[-1][N], the corner and the DC value are held in
registers of the predictor, so the next fill can overwrite the file.

Throughput as built
~~~~~~~~~~~~~~~~~~~

The intervals are measured at the output with ``rec_ready`` high and the
inputs always offered. ``make pairs`` sweeps them over pairs of modes,
and the bench's workload run contains the worst pairs and prints their
figures.

The next fill runs under the prediction of the TU before, and the next
TU issues its first group right after the last group of that TU. Two 32x32
TUs whose arrays fit in a reference file together, such as two of mode 10
or 26, leave exactly 256 cycles apart. Otherwise the new array is placed on
the entries of the array in use, and each of its writes waits until the TU
before no longer reads that entry, so the interval is 256 plus however long
the fill runs past that TU's last group. ``make pairs`` measures every pair
of luma and chroma modes of both TUs (751,425 pairs in the middle of a CTU
row, with samples of the other placements). On the RTL of 95aa625 1,921 of
the mid-row pairs take 256 cycles, 27,459 take more than 307, and the worst
take 326. In the worst pair (modes 0/18 at (32,0), then 34/2 at (0,32) in a
picture 64 wide) mode 2 makes p[-1][63] the first position of the new
array, which the TU before reads through its last strip in the mode-2
context, and mode 34 needs the walk to run to p[63][-1]. The fill waits
for that strip and then walks all 65 positions: 256 cycles, 1 until the
reads end, 65 for the walk and 4 through the write pipeline.

A picture exactly 32 wide is slower. A TU at the top of a CTU row is handed
over only once the corner p[N-1][-1] of the TU before it is captured, and
with one TU a row that TU is the one just above, so the new TU waits for
its whole write-back even where it reads nothing of it, and its fill starts
in the cycle that the last beat of that TU leaves. With strong smoothing on
and a luma mode that is filtered at N = 32, the fill first requests all
eight chunks for the five flatness samples and takes a cycle to decide.
Since a 32x32 TU holds only two chunks at a time, the walk then requests
all eight again, and the fill takes 84 cycles instead of 73. The worst pair
there (modes 0/0 at (0,32), then 0/34 at (0,64), strong smoothing on) takes
385 cycles: 255 to the last beat of the first TU, 84 for the fill and 46
from the start of prediction to the first beat. Every second TU with a
filtered luma mode and mode 34 in either context takes the same, whatever
the first TU, and with strong smoothing off the worst is 374. The other
configuration bits and the TU flags change nothing there, because
``boundary_off`` acts only below N = 32 and transform skip, DPCM and the
colour transform change only values. ``make pairs`` at 451485f (the RTL of
95aa625) finds 385 as the worst of 20,592 cases at width 32 over the modes,
configuration bits and TU flags, and ``make pairs
PAIRS_CASES=tests/cases/pairs_w32_worst.txt`` reruns the pair. In mid-row
the first pass runs under the prediction of the TU before, and the worst
stays 326 with any setting.
Meeting 256 for every pair needs prediction to start on a partly written
array, with each group waiting for its entries, which is not built.

The dependent 4x4 case still goes through the stores. The next TU is handed
over in the cycle after the last write-back beat of the one before, its
fill asks for both chunks and has them two cycles later, walks them and
writes the file, and prediction takes 10 cycles from its start to the first
beat. Of the 33 cycles, 4 are the beats of the TU before, 19 the hand-over
and the fill, and 10 the prediction. The worst that the sweep finds is
33 cycles (modes 10/26, then 32/19).

The same path sets the latency from the last residual beat of a TU at the
port to the first beat of the next TU that reads its edge. ``make pairs``
measures it with the first TU's residual beats arriving last, one a cycle,
so that each leaves the rec port 4 cycles after the residual port takes
it. The worst that it finds, with every mode pair of one TU against four
of the other, is 34, 53, 82 and 134 cycles for
4x4, 8x8, 16x16 and 32x32, each with a second TU whose mode needs the whole
walk (mode 34, or 32 and 33 at the small sizes). At 32x32 the 134 cycles
are the 4 of the residual path, 84 of the fill (11 for the first pass,
since the far below-left unit is unavailable, and the walk to p[63][-1])
and 46 from the start of prediction to the first beat. The plan's budget
is 10. Meeting 14 cycles needs the next TU
filled before the one before leaves, with a write-back port from
reconstruction into the reference fill for the edge, as the plan
describes, and is open.

Clocks, reset and test
----------------------

One clock tree from the ``clk`` pin at the north edge serves every flop and
the ten SRAMs. Clock gating is explicit in the RTL through
``ipr_clock_gate``, which instantiates the kit's ``ICGx1`` cell. Each group
of registers that shares an enable has its own gate (reference file entries,
lane groups, residual stages, DPCM accumulators, configuration, SRAM read
capture). Where a group has a reset value, the unit's reset is part of the
gate's enable, because a synchronous reset only acts on a clocked register.
The pass-through stages and a few control registers that change nearly every
cycle run ungated.

The tree is built by the flow's ``clock_tree_synthesis`` with our hooks
around it. Before the tree is built, the ten SRAM clock pins are taken off
``clk``, because the tree builder otherwise gives macros a tree of their
own, and in a trial on the place-3 database that clocked them about 300 ps
away from the registers that write them. The builder then treats the 399
clock gates as one group and the 884 ungated flops as another, and the 16,460
gated flops hang below their gates. Clock wires are estimated on M5
(``set_wire_rc -clock -layer M5``) and the tree uses ``BUFx4``, ``BUFx8``
and ``BUFx12f``.

After the tree is built, each SRAM gets a ``BUFx8`` of its own, fed from the
ungated tree net whose arrival, plus the buffer and its wire, comes closest
to 40 ps ahead of the registers' mean latency. The SRAMs' read paths have
over 400 ps to spare, while their inputs need about 50 ps of hold, so an
early macro clock costs nothing on setup and saves hold buffers. The
constraints are then read again with the tree in place, so that the port
budgets follow the mean register arrival, and setup and hold are repaired.
In the flow, ``scan_en`` gets the 3 ns that the shift mode gives it, since it
changes only in shift, and the flow would otherwise time it against the
941 ps clock into every clock gate's test enable.

The ungated flops, the port registers among them, hang on the branch that
the tree builder delays with 123 buffers to match the gated branches. On
cts-2 this clocked the port registers at about 374 ps at FF against a mean
register arrival of 273 ps there, so every input held for 0 ps outside
needed about 100 ps of delay before its register, and the repair after the
tree left them short by up to 85 ps.

``flow/port_clock.tcl`` therefore runs after the SRAM clocks and before the
chains are stitched again: each group of ungated port registers that share
a leaf net gets a ``BUFx12f`` of its own behind a ``BUFx4`` delay stage,
fed from the ungated tree net whose early arrival comes closest to the mean
early arrival of all registers.
Port registers behind a clock gate stay where the gate puts them. On cts-3
it moved 582 port registers onto 77 buffers and clocked them at 205.7 to
257.1 ps at FF against a target of 240.4 ps.

The fix ECO on the routed database (``flow/eco_clock.tcl``) mends two
clock misses that the tree stage can leave. A leaf buffer whose sinks' centre
lies over 25 um away, with a sink over 75 ps of slew at SS, moves to that
centre with its dummy loads. A leaf buffer behind a clock gate whose port
registers arrive over 47 ps before the mean register arrival at SS (in the
ECO session's figures, about 7% above sign-off's) gets a buffer of its own
master in front of it, round by round until none is early. On grt-10's
routed database the first moved a leaf buffer 89.5 um to the 12
``u_predictor/fill_tu`` registers that it clocks (89.3 ps of clock slew at
TT on final-11) and two residual-buffer capture leaves about 32 um, and the
second put 10 buffers in front of the leaves of ``u_residual_path``'s port
gate, whose registers were 51.8 ps early at SS on final-11.

A change to the RTL after layout reaches the routed database as a functional
ECO (``make eco-func``). The head's RTL is synthesised in a work folder of
its own, and ``flow/eco_func_patch.py`` compares that netlist with the one
the database was built from by function: synthesis maps even unchanged
modules differently once any RTL changes, so a structural comparison would
find thousands of pins. Both netlists are simulated on the same random
register and input values to propose which register, clock-gate and macro
pins changed and which old nets can stand for new ones, and ABC must then
prove every pin left as it was and every old net reused equal to its
counterpart, with the registers paired by name; what is not proven is
rebuilt from the new netlist's cells. Random values alone cannot tell apart
logic that differs only under rare conditions such as a dropped picture
after a reset. For the restart rule of the interface document the patch
changes 72 register and clock-gate pins (the decoder's ready, state, picture
lead, queue and descriptor counts, and the residual path's ready, state,
port and sync-id gates and the counters that a dropped picture clears) with
301 new cells, and removes five registers with their scan hops.
``flow/eco_func.tcl`` then moves each new read of a buffer tree's root (the
unit resets that synchronous-reset registers read) to the tree's net nearest
the new cell, and upsizes a tree buffer whose loads grow by more than a
fifth, so that the root net keeps its routed loads. ``flow/eco_mend.tcl``
then mends, on the routed result, what such a patch leaves behind, each by
a rule: a load of an inverted reset (a register's QN whose inverter feeds
the reset tree) more than 30 um from its driver reads a new inverter fed
from the tree's nearest net; a clock leaf whose registers lie, at their
centre, more than 80 um from the leaf driver gets a repeater of the
driver's master halfway along, which drives them; and while one scan chain
is more than one flop shorter than the longest, a flop of a longest chain
moves into it, between two flops that share its clock net, each joined to
its neighbours without a cell between. The changed nets are routed again
before the swap stage. Sign-off's ``equiv`` and ``rtl`` checks compare the
result with the new synthesis and the RTL.

The repair after the tree mends setup first, with the platform's cells,
and then hold with the ``HB`` delay cells freed as well, which the
platform's pattern for weak cells bars from the rest of the flow. Without
them cts-2's hold repair inserted 12,149 buffers and stood at -86 ps; with
them cts-3's inserted 9,815 and left one scan input at -68 ps, with the
total shortfall at -0.13 ns against -18.3 ns. The repairs after global
routing (``flow/post_global_route.tcl``, hold to 15 ps) and on the routed
database (``flow/eco.tcl``, and ``flow/eco_fix.tcl``, which puts one
``HB2xp67`` in front of each endpoint whose hold slack is under 10 ps at
either corner) free them too.

The register branch starts behind a chain of seven delay buffers (about
190 ps at SS) that the tree builder sizes from its estimate of the gated
branches. On cts-3 its latest leaves clocked ungated control registers,
such as the residual path's port select, 160 ps after the gated DPCM sums
that they feed at SS, and those paths were the worst for setup.
``flow/regs_branch.tcl`` takes delay buffers out of that chain one at a
time, nearest the branch first, while setup TNS improves and hold WNS falls
by no more than 1 ps. In a trial on the cts-3 database it took two out
and setup TNS from -3.04 to -0.04 ns (placement parasitics). It runs in the
tree stage after the port registers have moved, and again in the ECO stage
on the extracted routing.

``rst_n`` is synchronous. It is registered at the pin, and one more register
for each unit fans it out, so every unit enters and leaves reset two edges
after the pin changes. ``cmd_ready``, ``res_ready`` and ``rec_valid`` are
cleared from the pin register itself, one edge earlier, so that they are
low at every edge at which a unit is in reset. The interface document gives
what a reset does at the ports. There is no reset synchronizer because upstream drives ``rst_n``
from ``clk``'s domain with a 376 ps budget like any other input.

Every flop becomes an ASAP7 ``SDFH`` scan flop after the floorplan, and 16
chains of equal length are stitched by placement from ``scan_in[i]`` at the
north edge to ``scan_out[i]`` at the south edge, each down a strip of the
core. Once the tree is built, each chain is stitched again over the same
flops: they are cut into bins of 10 ps of the fast corner's clock arrival,
where hold is judged, and the bins are walked from the latest to the
earliest, each bin by location and in turn north to south and back. A
shift hop then sees at most one bin of clock skew against its hold check,
where a chain by location alone crossed from ungated flops into gated ones
clocked up to 100 ps later at FF. cts-2 ran with 40 ps bins of the slow
corner's arrival, which order the branches differently and left 552 hops
clocked more than 15 ps later at capture at FF; on cts-3 the fast corner's
arrivals in 10 ps bins left none (1,741 before the restitch). Each
``scan_out`` port then gets a ``BUFx4`` of its own on the chain's new last
flop. The path that reached the port before stays with its other loads,
because placement's repair can put functional gates behind the same buffer
(on cts-3 five multiplier gates followed the moved buffer to the wrong
flop, which the equivalence check found). The flop has only an
inverted output, so a chain inverts at every stage, which the shift
simulation allows for. ``scan_en`` holds every clock gate open through its
test enable during shift. Mode ``func`` sets ``scan_en`` to 0 and mode
``shift`` sets it to 1 by case analysis, and in ``shift`` the clock is
5 ns with 2.0 ns of every port's period outside the tile.

Sizes and margins
-----------------

The macro area is fixed by the ten SRAMs.

========================= ======= ================= ============
Macro                     Count   Size (um)         Area (um2)
========================= ======= ================= ============
``fakeram_256x128``       7       16.72 x 84.0      9,831
``fakeram7_128x64``       3       16.72 x 21.6      1,084
Total                                               10,915
========================= ======= ================= ============

With about 8,400 um2 of standard cells (about 14,000 scan flops and the
logic around them), 50% starting utilization gives a core of about
38,600 um2, and with the east-west side 1.5 times the north-south side that
is about 240 x 160 um. The seven 84 um macros then fill the top 84 um and
leave a logic band about 76 um high below them. Across the row the seven
macros take 117 um, and three shared channels of 20 um take 60 um more, so
about 60 um of the 240 remains for the unpaired macro's channel and the
ends. The outline follows the synthesized area until RTL freeze and is then
fixed.

At 941 ps the setup uncertainty of 28 ps and 5% derates on a typical path of
about 750 ps of cells and wires leave roughly 870 ps of logic between
registers at SS, about 25 to 30 ASAP7 gates. Ports are budgeted 376 ps
(inputs) and 423 ps (outputs) outside the tile, so an input port reaches its
register with about 530 ps and an output register reaches its port with
about 490 ps, which is ample for a buffer chain across half the die but not
for logic, so the port registers carry none.

Floorplan as built
------------------

The floorplan script sizes the core from the synthesized area: 50% of the
cells (each flop counted at its scan flop's size) and the SRAM outlines, with
the east-west side 1.5 times the north-south side. At the first placement
that gave 299.7 x 199.8 um. The seven 256x128 macros stand in one row flush
with the north core edge, found by master and instance name.

================= =========== ==================== =========================================
Macro             Orientation x (um)               Pin edge faces
================= =========== ==================== =========================================
``u_line_buf[0]`` MY          1.08 to 17.80        a 24 um channel shared with ``u_line_buf[1]``
``u_line_buf[1]`` R0          41.80 to 58.52       the same channel
``u_res_buf[0]``  MY          58.52 to 75.24       the open channel of logic in the middle
``u_res_buf[1]``  MY          185.90 to 202.62     a 24 um channel shared with ``u_res_buf[2]``
``u_res_buf[2]``  R0          226.62 to 243.34     the same channel
``u_line_buf[2]`` MY          243.34 to 260.06     a 24 um channel shared with ``u_line_buf[3]``
``u_line_buf[3]`` R0          284.06 to 300.78     the same channel
================= =========== ==================== =========================================

The fakeram pins are all on one vertical edge, so with seven macros one of
them has no partner. ``u_res_buf[0]`` is that one, and its pin edge faces the
open channel, which the check requires to be at least 32 um wide and which
holds the residual and control logic under the north pins. Backs abut
backs. Each macro has a 2 um halo, and each pair channel carries a soft
placement blockage over its full height, because the placer otherwise fills
it and global routing overflows at its mouth. The open channel has none.

The transpose banks sit 4 um under the row with their pin edges on the
centre lines of the three plane columns (x = 76.0, 150.9 and 225.9 um),
bank 0 mirrored so its pins face east.

North pins are on M5 at a 0.192 um pitch: ``res_data`` of plane c is centred
over ``u_res_buf[c]``, and the command link, the residual control pins,
``clk``, ``rst_n``, ``scan_en`` and ``scan_in`` are centred over the open
channel. South pins (M5) put ``rec_data`` of plane c under plane column c,
the rest of the output link next to plane 1, and ``scan_out[i]`` at the
centre of strip i of 16. ``xbus_in`` (west) and ``xbus_out`` (east) are on M4
at a 0.144 um pitch, centred on the logic band at y = 59 um.

Power grid
----------

================== ============ ============== ============ ==============================
Layer              Width (um)   Spacing (um)   Pitch (um)   Use
================== ============ ============== ============ ==============================
M1, M2             0.018        rows           0.54         rails
M5                 0.12         0.072          5.4          straps
M6                 0.288        0.096          5.4          straps
M7                 0.544        0.544          10.8         straps
M8, M9             1.6          9.2            21.6         the block's supply pins
M5 over SRAMs      0.12         0.072          2.7          macro grid over the M4 pins
================== ============ ============== ============ ==============================

The chip's M8 and M9 straps land on the block's, so those are the supply
pins. The M6 to M7 vias use a cut pitch of 0.34 by 0.08 um and the M8 to M9
vias 0.114 um, since the stock via arrays break the spacing rules there.

For the static drop, sign-off feeds each rail over the block's M9 pins
along their whole length, because that is where the chip's grid lands on
the block. No bump or feed point is given, since the chip's own drop down to
M9 belongs to the chip's share of the budget. The SRAMs count at the
specification's 3.0 mW for each 256x128 and 1.2 mW for each 128x64, which
are estimates from abstract models. On final-5 sign-off read a static
drop of 1.015% (7.1 mV) on VDD and 0.999% on VSS with the workload's
activity, against the specification's 3%, the worst at a transpose bank
SRAM, and 81.41 mW in all at TT (``runs/final-5.rst``). The flow's own
analysis, with its default activity and its own feed, read 5.30% on VDD;
it is not the sign-off figure and was not investigated further.

Scan
----

After the floorplan every ``DFFHQNx*`` is rebuilt as the ``SDFHx*`` of the
same drive under the same name, with SE on ``scan_en``. Both drive only QN,
so the function is unchanged. After global placement the flops are sorted by
x into 16 strips of equal count and ordered north to south in each, and each
chain runs from ``scan_in[i]`` through SI and QN to ``scan_out[i]``. At the
first placement that gave chains of 1,162 and 1,163 flops. The scan shift
simulation traces each chain in the netlist and shifts a pattern through all
16 at once.
