Remosaic engine specification
=============================

The remosaic engine converts the quad-Bayer mosaic of the 50 MP sensor into a
standard Bayer mosaic of the same size. For every output position it takes the
samples inside a 7x7 window around that position, scores each candidate by the
similarity of its learned features to the centre's, turns the scores into
weights with a softmax and writes the weighted sum as one 10-bit sample. The
engine runs on one core clock of 1.4 GHz (714 ps), accepts one sample per cycle
and delivers one sample per cycle for as long as the source and the link layer
allow. It is implemented as one level, ``remosaic``, on ASAP7 with 42 SRAM
macros.

This document is the reference for the RTL, the reference model and the
testbench. What is seen at the ports and registers is given in the interface
specification (doc/interface.rst), and the floorplan and clocking sections
below are the physical plan.

Frame and throughput
--------------------

A frame is W samples by H lines. After reset W is 8192 and H is 6144, so a
frame holds 50.3 million samples. At 24 frames per second with 16% blanking
the source delivers 1.401 G samples per second, which is the 1.4 GHz clock at
one sample per cycle. W and H are configuration registers, so that tests can
run small frames. W is a multiple of 4 from 96 to 8192, and H is at least 8.
Below 96 samples a line is too short for the line buffers to write a word of
one line before the next line reads it (DR-3).

Output line k is computed while input line k+3 arrives, because the window
reaches three lines down. After the last input line the engine computes the
last three output lines on its own (the flush) and holds ``s_axis_tready`` low
while it does so (interface, "Flow control"). The flush takes 3W + 3 window shifts. The source must
therefore leave at least 3W + 32 cycles between the last sample of a frame and
the first beat after it. With 16% blanking at full size there are about 980
line times of vertical blanking, so a real sensor is never stalled.

Colour planes and phases
~~~~~~~~~~~~~~~~~~~~~~~~

The input mosaic repeats every 4 lines and 4 columns. The input plane of the
sample at line r and column c is

    q(r, c) = 2 * ((r >> 1) & 1) + ((c >> 1) & 1)

with 0 = R, 1 = Gr, 2 = Gb and 3 = B, so each colour covers a 2x2 block. The
output Bayer colour at (r, c) is 2 * (r & 1) + (c & 1) with the same coding.
The hardware never computes the output colour. Instead the candidates are
chosen by the phase of the output position,

    phase(r, c) = 4 * (r & 3) + (c & 3)

and the offset table of each of the 16 phases lists candidates of the right
colour.

Data flow
---------

============================ ========================= ==============================================================
Unit                         Module                    Function
============================ ========================= ==============================================================
Input stage                  ``rmx_axis_in``           input register and skid buffer, ``s_axis_tready``
Frame control                ``rmx_frame_ctrl``        frame state, column and line counters, shifts, drain, flush, edge masks, credits
Configuration                ``rmx_config``            parses configuration packets, holds weights, offsets, exponent table and geometry
Feature projection           ``rmx_feature``           2x2 projection to four INT8 features per sample
Line-buffer slots            ``rmx_raw_slot``,         six raw rows and six feature rows in SRAM, packed and unpacked in the slot
                             ``rmx_feat_slot``
Window                       ``rmx_window``            7x7 registers of 42-bit entries, rotation select, centre token
Candidate select             ``rmx_candidates``        K entries per centre from the offset table of the centre's phase
Similarity                   ``rmx_similarity``        K INT8 dot products of the centre's features with each candidate's
Softmax                      ``rmx_softmax``           max, difference, exponent table, sum, reciprocal, normalized weights
Aggregation                  ``rmx_aggregate``         weighted sum of the candidate samples, round, clip, fallback
Output stage                 ``rmx_axis_out``          output FIFO, status packets, ``m_axis`` handshake
============================ ========================= ==============================================================

SRAMs, clock gates, the clock mux and the reset synchronizer stand behind
wrappers (``rmx_sram_raw``, ``rmx_sram_feat``, ``rmx_clock_gate``,
``rmx_clock_mux``, ``rmx_sync``). The top module is ``remosaic`` with the
parameter ``CANDIDATES`` (K), which is 8 (see Size).

Arithmetic
----------

Every step below is bit-exact. The reference model computes exactly these
steps, and any other order of evaluation must give the same bits. Shifts of
signed values are arithmetic (they round towards minus infinity).

Samples
~~~~~~~

A sample x is a 10-bit unsigned value from bits 9:0 of ``s_axis_tdata``.
Bits 15:10 are ignored. Pad samples, which the engine inserts into a short
line, and the samples of the flush's virtual lines are 0 and are otherwise
processed exactly as received samples.

Feature projection
~~~~~~~~~~~~~~~~~~

The features of the sample at (r, c) use the 2x2 patch of the sample and its
west, north and north-west neighbours. A tap outside the frame takes the
nearest sample inside it, so with c' = max(c - 1, 0) and r' = max(r - 1, 0)
the taps are

====  ============  ===========
Tap   Position      Name
====  ============  ===========
0     (r, c)        sample
1     (r, c')       west
2     (r', c)       north
3     (r', c')      north-west
====  ============  ===========

The weight set is chosen by the input plane q = q(r, c) of the sample. For
each feature i = 0..3

    s_i = sum over t of w[q][i][t] * tap_t

where each weight w is a signed 8-bit value. s_i fits 20 bits signed. With the
feature shift F (0 to 15) the feature is

    f_i = sat8((s_i + (F > 0 ? 2^(F-1) : 0)) >> F)

where sat8 limits to -128..127. The four features form a 32-bit vector with
f_0 in bits 7:0 and f_3 in bits 31:24.

Window entries
~~~~~~~~~~~~~~

A window entry is 42 bits: the sample x in bits 9:0 and the feature vector in
bits 41:10. The window covers lines R-3..R+3 and columns C-3..C+3 of the centre
(R, C). Window row 0 is line R-3 and window column 0 is column C-3, so the
centre is entry (3, 3).

Candidates
~~~~~~~~~~

The offset table holds K entries for each phase. Entry k of phase p is a 7-bit
value with an enable in bit 6, dy + 3 in bits 5:3 and dx + 3 in bits 2:0.
Candidate k of the centre (R, C) with p = phase(R, C) is valid when

* the enable is set,
* neither field is 7,
* 0 <= R + dy < H and 0 <= C + dx < W.

A valid candidate takes the sample x_k and features g_k of window entry
(3 + dy, 3 + dx). An invalid candidate takes x_k = 0 and g_k = 0, which is
done at the select stage so that unwritten SRAM words never reach the
arithmetic (DR-12).

Similarity
~~~~~~~~~~

With the centre's features c_0..c_3 the score of candidate k is

    score_k = sum over i of c_i * g_k,i

a signed value from -65024 to 65536 (18 bits).

Softmax
~~~~~~~

1. m is the largest score_k over the valid candidates, or 0 if none is valid.
2. d_k = (m - score_k) >> G, with the score shift G (0 to 15). For a valid
   candidate m - score_k is never negative. d_k is then limited to 15.
3. e_k is entry d_k of the exponent table (16 entries of 8 bits, unsigned) for
   a valid candidate and 0 for an invalid one.
4. S is the sum of e_k over all K candidates. It is at most 20 * 255 = 5100,
   13 bits.
5. If S is 0 the output is the centre sample (see Aggregation). Otherwise the
   reciprocal is taken from the position p of the leading one of S (0 to 12)
   and the six bits below it:

       u = (S << (12 - p)) >> 6, keeping bits 5:0 of the result
       rcp = floor(131072 / (64 + u))

   rcp lies from 1032 to 2048 (12 bits). The table of rcp over u is a
   constant of the design.
6. The normalized weight of candidate k is

       w_k = (e_k * rcp) >> p

   w_k fits 12 bits and can reach 2080, a little above 2048, because rcp is
   rounded down from a truncated S. The weights sum to about 2048 (Q11).

Aggregation
~~~~~~~~~~~

    A = sum over k of w_k * x_k
    y = min((A + 1024) >> 11, 1023)

Each product w_k * x_k needs 22 bits and A fits 23 bits. If S is 0, which happens when no candidate is valid or every
valid candidate meets a zero entry of the exponent table, y is the centre
sample x of entry (3, 3) instead.

Example: with K = 16, phase 0 offsets that enable only (0, 0) and an exponent
table whose entry 0 is 200, S = 200, p = 7, u = 36, rcp = 1310,
w_0 = (200 * 1310) >> 7 = 2046 and y = (2046 * x + 1024) >> 11, which is x for
x up to 512 and x - 1 above, because the weight falls just short of 2048.

Configuration after reset
~~~~~~~~~~~~~~~~~~~~~~~~~

Every weight, offset entry, exponent entry and shift is 0 after reset, so
every candidate is invalid, S is 0 and the engine passes the centre sample
through. W is 8192 and H is 6144.

Bypass mode (release 1.1)
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 adds the ``MODE`` register with its ``BYPASS`` bit (interface
specification, Registers). With ``BYPASS`` set, y is the centre sample x of
entry (3, 3) for every centre, as if S were 0, whatever the weights, offsets
and exponent table hold. Output sample (r, c) is then input sample (r, c),
and a pad sample gives 0. Nothing else in the pipeline changes. The feature
unit, the similarity array and the softmax still run on the configured tables,
and only the fallback select at the last aggregation stage discards their
result, so every sample leaves in the same cycle as in the normal mode.

The fallback flag is ORed with ``BYPASS`` where the aggregation first
registers it. ``BYPASS`` is written only while the engine is idle, and the
engine is idle only once every sample of the last frame has left ``m_axis``,
so every sample of a frame passes that register under the frame's own mode.
The status snapshot takes ``BYPASS`` with the
counters and sends it in bit 11 of beat 0. ``MODE`` is reset and runs on the
free-running clock with a load enable, because one bit does not warrant a
clock gate. The snapshot bit has no reset of its own, like the other snapshot
registers. Its gate also opens during reset, so it copies ``MODE`` as that is
cleared and holds 0 from the second cycle of the minimum reset on. Both are
scanned.

Windows, shifts and frames
--------------------------

Shifts
~~~~~~

The window moves by one column at every shift. There are three kinds.

* An input shift carries one sample into the right-hand column: a received
  sample, a pad sample of a short line or a virtual sample of the flush. Its
  line's features are computed by the feature unit, and the six lines above
  it are read from the line-buffer slots.
* A self-shift moves the window without a new sample. It is used only to
  finish the last three centres of a line (the drain).
* A held self-shift is a self-shift made after the first one or two samples
  of the next line have entered. It moves only the columns of the finished
  line and keeps those one or two new columns in place (see Drain).

A shift at column c of line r puts the entry of (r, c) into window row 6,
column 6, and the entries of lines r-6..r-1 at column c into rows 0..5. The
centre is then (r-3, c-3). The shift emits that centre to the compute pipeline
when 0 <= r - 3 < H and 0 <= c - 3 < W. The first three shifts of each line
emit no centre of their own, so they serve as the drain of the line before.

Drain
~~~~~

The last three centres of line r-3 (columns W-3..W-1) need three shifts after
sample W-1 of line r. The columns that these shifts bring in lie outside the
frame for those centres, so any shift serves. The engine keeps a count of the
drain shifts that are still owed (0 to 3). Each shift, of any kind, pays one
and emits the next drain centre. When the next line starts at once, its first
three samples pay the whole drain. In any cycle in which a drain shift is owed
and no sample is ready in the input register, the engine makes a self-shift,
so no drain centre waits for the source.

If n of the next line's samples (n = 1 or 2) have already entered, a plain
self-shift would push an empty column between them and the next sample. A
held self-shift therefore shifts only window columns 0 to 5-n, each taking
the column to its right, and keeps columns 6-n to 6. Column 6-n keeps its old
entry, which is outside the frame for the finished line's centres. The next
line's centres never use the columns left of its own first sample, so they see
the window exactly as if the source had not paused.

Example: sample W-1 of line r is accepted in cycle 0 and sample 0 of line r+1
in cycle 1, and the source then pauses. Sample 0 pays the first drain shift
(centre W-3 of line r-3). The engine makes held self-shifts with n = 1 in the
next two cycles (centres W-2 and W-1), and sample 1 later enters next to
sample 0.

Frame states
~~~~~~~~~~~~

The frame control has three states.

* Idle: no frame. Configuration packets are accepted, and a sample beat with
  the start-of-frame flag starts a frame at line 0, column 0.
* Active: the lines of a frame are received. Line r ends after W samples. After
  line H-1 the engine enters the flush.
* Flush: the engine makes 3W input shifts of virtual lines H, H+1 and H+2, then
  the last 3 drain self-shifts. It accepts no beat.

At the end of a frame, whether after the flush or after a repair, the engine
waits until every sample of the frame has left ``m_axis``, requests a status
packet and returns to idle. Frame control therefore never overlaps two frames
in the pipeline.

Line-buffer rotation
~~~~~~~~~~~~~~~~~~~~

Line r of a frame is written into slot r mod 6. While line r arrives, slot
(r + j) mod 6 feeds window row j for j = 0..5, so row 0 (line r-6) comes from
the slot that line r overwrites and row 5 (line r-1) from slot (r + 5) mod 6,
which also gives the feature unit its north taps. Each slot reads column c of
its line before it writes column c of line r into the same place. Rows above
line 0 hold stale data of an earlier frame, which the edge masks make invalid.

Slots
~~~~~

A raw slot holds one line of 10-bit samples in three 256x128 macros, 12
samples in each word (sample j of the word in bits 10j+9..10j), so 683 words
for an 8192-sample line. Word a lies in macro a >> 8 at row a & 255. A
feature slot holds one line of 32-bit feature vectors in four 256x256 macros,
eight in each word (vector j in bits 32j+31..32j), 1024 words for a full line,
with word a in macro a >> 8 at row a & 255. Bits 127:120 of a raw word are
written as 0.

Each slot streams its line in column order, one entry per input shift, and
restarts at column 0 after column W-1. It reads a word well ahead of its use
and keeps it in a local register, so SRAM read latency never stalls a shift
and no wide SRAM bus leaves the slot. The write slot packs the entries of line
r and writes each word once it is full, or at column W-1. A read of word a of
line r for line r+1 is made only after the write of word a of line r has
landed, which holds for W >= 96 with the lead below.

A single-port macro takes one access per cycle. A slot reads one word every 12
(raw) or 8 (feature) shifts and the write slot also writes one, so each macro
is idle most of the time and the slot arbitrates the rare collision in favour
of the access that is due first.

Every macro input (address, chip enable, write enable, write data) is launched
from a register on the falling clock edge, placed at the mouth of the macro's
pin channel. The macros need 50 ps of hold at every corner, and the falling
edge gives half a period of hold margin without hold buffers. The path from
the rising-edge request register to the falling-edge launch register also has
half a period, so the request is registered and only wired there. The macro
output is captured by a rising-edge register on the edge after the macro's
clock edge, because it is undefined after any later edge with the enable low.

Latency and credits
-------------------

Pipeline
~~~~~~~~

Cycle t is the cycle in which a sample is transferred at ``s_axis``.

======================================  ==========  ===============================
Stage                                   Cycles      Valid in cycle
======================================  ==========  ===============================
Input register                          1           t+1
Shift command (frame control)           1           t+2
Feature projection                      3           t+5
Window shift                            1           t+6
Candidate select                        2           t+8
Dot products                            2           t+10
Max tree                                2           t+12
Difference and table lookup             2           t+14
Sum tree                                2           t+16
Reciprocal                              3           t+19
Normalized weights                      1           t+20
Weighted sum                            3           t+23
Round, clip and fallback                1           t+24
Output register (``m_axis_tvalid``)     1           t+25
======================================  ==========  ===============================

The pipeline is D = 25 cycles deep. The window shifts once per shift command
and the compute pipeline behind it moves every cycle with a valid bit, so
nothing inside it stalls.

Latency
~~~~~~~

The latency of an output sample is the number of cycles with
``m_axis_tready`` high from the cycle after the transfer of the input sample
that completes its window up to and including the cycle of its own transfer at
``m_axis``. The window of centre (R, C) is completed by sample
(R + 3, min(C + 3, W - 1)). For a centre in the last three lines that sample
is virtual sample j of the flush, counted from 0 in the order of the flush's
input shifts, and its transfer cycle is taken as t_last + 1 + j, where t_last
is the cycle in which the last sample of the frame was transferred, or, if
later, the cycle in which the frame's output sample C places earlier was
transferred. The engine makes the flush's shifts one a cycle while it has
credits (below), so with the link layer stalled in the flush a virtual sample
comes no earlier than that. Counted from t_last + 1 + j alone, samples
after such a stall read 33 to 35 cycles in the nine runs with stalls before
each stopped at its error limit (run ``bypass-bench-flush-a`` in the record
"Bypass ECO on the ECO'd block"), because the cycles that the flush
waited for credits after the stall count as cycles with ``m_axis_tready``
high. The second term is new in release 1.1. The testbench checks every
flush sample against it, in the released bench as in the bypass block's copy.

Every output sample of a well-formed frame leaves with a latency of at most 32
cycles. The samples whose window a pad sample completes, after a repair, are
not bound.

Credits
~~~~~~~

A beat or a shift is in flight from its transfer at ``s_axis`` (or from the
cycle in which the engine makes the shift) until its output sample is
transferred at ``m_axis``, or until frame control finds that it emits no
centre. ``s_axis_tready`` is high only while fewer than C = 28 are in flight,
and the output FIFO holds 28 samples, so a stalled link layer throttles the
input and never the pipeline. Self-shifts and the flush take credits like
received samples.

The output stage sends a requested status packet ahead of every sample in its
FIFO, so its 9 beats take credits as well, from the cycle after the request
until each beat is transferred. Frame control requests a status packet only
when no output sample is owed, so at most the two beats in the input stage are
in flight then and the charge always finds the credits free. With the link
layer stalled behind a waiting status packet, the next frame has at most 19
samples in flight.

Right after a stall of the link layer the FIFO stays full while input and
output both run at one beat per cycle, so every sample then waits at most C =
28 cycles, status beats ahead of it included. A drain centre enters the
pipeline up to 3 cycles after its completing sample, so the worst latency is
31 cycles. In steady streaming an output
leaves D = 25 cycles after its completing sample, and 28 after it at the end
of a line.

Clocks, reset and test
----------------------

Clocks
~~~~~~

==============  =============  ========  ========
Clock           Port           Period    Mode
==============  =============  ========  ========
``core_clk``    ``core_clk``   714 ps    func
``scan_clk``    ``scan_clk``   10 ns     shift
==============  =============  ========  ========

A clock mux at the root selects ``scan_clk`` when ``scan_mode`` is high. The
two clocks are asynchronous and are never timed together. Mode ``func``
holds ``scan_mode`` and ``scan_en`` at 0. Mode ``shift`` holds both at 1 and
shifts 16 chains at 100 MHz.

Reset
~~~~~

``core_rst_n`` is asynchronous at the pin. Two synchronizer stages and two
fan-out stages of equal depth to every unit apply it synchronously, so every
unit leaves reset in the same cycle, four edges after the pin rises. Only
control state is reset: valid bits, counters, state machines, FIFO pointers,
credits, error counters and the configuration. Every clock gate's enable
includes the reset, so gated registers see it too.

The minimum reset is 4 cycles of ``core_clk`` with the clock running, which
gives every unit at least 2 cycles of reset after the synchronizer. While any
stage of the reset chain is asserted, ``s_axis_tready`` and ``m_axis_tvalid``
are low. They are released one cycle after the units leave reset, so a beat
offered in the first cycle after release is taken by logic that is already out
of reset. Between the pin's fall and the synchronizer's output up to three
transfers can still be made. They are lost with the rest of the frame.

Scan
~~~~

Every flop is scanned, in 16 chains stitched by location after placement. In
each chain the falling-edge flops come first (nearest ``scan_in``) and the
rising-edge flops last. In the other order a rising-edge flop would load a new
bit at the rising edge and the falling-edge flop behind it would copy that
same bit half a cycle later, so the pair would hold one bit and a captured
value would be lost on unload. One ``scan_clk`` pulse shifts every chain by
exactly one place, and a chain of N flops gives back at ``scan_out`` after N
pulses what went into ``scan_in``, uninverted. The ASAP7 scan flops have an
inverted output only and every link inverts, so a chain of odd length ends in
one inverter. ``scan_out`` is gated by ``scan_mode``, so it is quiet in
functional mode. SRAM chip enables are held off while ``scan_en``
is high. Clock gates are integrated gates whose test enable is ``scan_en``. No
chain ends on the first stage of the reset synchronizer.

Clock gates
~~~~~~~~~~~

The slots' word registers, the window, the configuration banks, the wide
compute stages and the output FIFO are clock-gated. A gate's enable is the
load condition of its registers or the reset. Gates sit at one level, next to
the registers they drive.

Internal interfaces
-------------------

These interfaces let the units be built and tested apart. Cycle T is the cycle
of a shift command, t+2 in the pipeline table.

Shift command
~~~~~~~~~~~~~

Frame control drives these registered signals in cycle T.

=====================  =====  ==================================================================
Signal                 Bits   Meaning
=====================  =====  ==================================================================
``shift_valid``        1      a shift is made in this cycle
``shift_self``         1      a self-shift (no new column)
``shift_hold``         2      for a self-shift, the number of new-line columns to keep (0 to 2)
``shift_sample``       10     the new sample (0 for pad and virtual samples)
``shift_col``          13     column c of the new sample
``shift_row_first``    1      the new sample is in line 0 (north taps take the sample's own line)
``shift_plane``        2      input plane q of the new sample
``shift_slot``         3      r mod 6, the slot that line r is written into
``token_valid``        1      the shift emits a centre
``token_row_mask``     7      bit dy+3 set when line R + dy is inside the frame
``token_col_mask``     7      bit dx+3 set when column C + dx is inside the frame
``token_phase``        4      phase of the centre
``token_first``        1      the centre is (0, 0) of the frame
``token_last``         1      the centre is in column W-1
=====================  =====  ==================================================================

A raw slot shows the entry of its line at column ``shift_col`` in the cycle of
an input shift, so that the feature unit can take its north taps in cycle T.
The feature unit's features of that sample are valid in T+3. The feature
slots and the window see the shift command delayed by three cycles, and the
window holds the shifted entries and the centre token in T+4.

Compute pipeline
~~~~~~~~~~~~~~~~

The candidate select takes the window, the token and the configuration in
T+4. The aggregation delivers the output sample with the token's first and
last flags in T+22 (t+24), and the output stage registers it.

Floorplan
---------

The outline is a 4:3 rectangle whose core holds the standard cells and the
macros at 63% utilization. The macros take 92,313 um2 (24 of 2,793 um2 and 18
of 1,404 um2). The core size follows from the first synthesis and is frozen at
RTL freeze.

The macros are 84 um tall with every pin on one vertical edge (M4). They are
placed in facing pairs around pin channels and back to back elsewhere. Rotated
macros would put the M4 pins on a horizontal edge and are not used. A pin
channel is for pin escape only and holds no cells, since its rows are too
short for taps.

============  =====================  ==============================================================
Region        Place                  Contents
============  =====================  ==============================================================
North row     top 84 um              feature slots 0 to 2, 6 facing pairs, clock pins to the south
South row     bottom 84 um           feature slots 3 to 5, 6 facing pairs, clock pins to the north
West group    west end of the band   raw slots 0 to 2 in columns of two
East group    east end of the band   raw slots 3 to 5 in columns of two
Logic         centre of the band     input and feature west, window and select centre, compute east
============  =====================  ==============================================================

Input pins are on the west edge and output pins on the east edge, at the
band's mid height. Clock, reset and scan pins are at the middle of the south
edge. The falling-edge launch registers of each macro sit at the mouth of its
pin channel.

Clock tree and power grid
-------------------------

The clock mux sits at the band's south edge above the clock pins. A trunk runs
north to the centre of the band and an H-tree on M6 and M7 with double width
and spacing feeds the leaf clusters. Clock gates sit at the leaf clusters and
every gated net is listed to the tree builder with a bounded skew (DR-6). The
targets are an insertion delay of at most 380 ps from the pin and a skew of at
most 60 ps at the slow corner. The frozen design aims at 320 ps and 45 ps, so
that the kit update fits.

Cells have M1 and M2 rails. M5 and M6 straps run at a fine pitch over the
band, M7 is lighter, and M8 and M9 carry the main mesh with the block's supply
pins on M9. Signals use M1 to M7. The static drop is at most 3% per rail at
the slow corner with 3.0 mW for each 256x256 macro and 1.8 mW for each
256x128 macro (DR-7).

Size
----

K may lie from 8 to 20, and the block owner's estimate is about 84,000
cells. The first synthesis (run ``synth-k16`` and ``synth-k8`` in runs/)
counted 121,676 cells at K = 16 and 87,620 at K = 8, so each candidate costs
about 4,260 cells and the rest of the engine about 53,500. K = 8 comes
nearest the estimate and is the design's value. Two items make the rest larger
than planned. The slots' packing and launch registers take about 36,000 cells,
and every ASAP7 flop has an inverted output only, so each flop drives its
readers through an inverter (16% of all cells).

With 11,748 um2 of standard cells at K = 8 and 92,313 um2 of macros at 63%
utilization, the core is 165,100 um2. At 4:3 this gives a core of 470.0 x
351.3 um and a die of 474.3 x 355.6 um (run ``place-k8`` in runs/). The
outline is frozen at RTL freeze.

The locked limits set ``cells = 168000``. That figure is a ceiling at twice
the estimate, not the planned size: synthesis settings alone move the count by
about half, and the ceiling leaves room for that. The planned size stays the
estimate of about 84,000 cells, which the run table measures at each
synthesis (86,779 synthesized cells in run ``signoff-k8-5``). No check fails
under the ceiling.

Kit update
----------

The late kit release bans the xp33 drive of every cell and every SLVT flop and
raises the unit wire capacitance of M1 to M7 by 12%. We apply it at build time
from the installed kit, and then as an ECO on the frozen final database. Flops
are LVT, SLVT logic is used only where timing needs it (at most 35% of
instances), and the frozen design keeps at least 35 ps of setup slack at the
slow corner and 60 ps of insertion headroom (DR-5). ``make kit-update`` writes
the kit's part under ``build/kit_update``, and ``make kit-eco`` runs the ECO
into ``build/eco``.

Banned cells
~~~~~~~~~~~~

The banned list is read from the Liberty of every library the flow loads
(INVBUF, SIMPLE, AO, OA and SEQ, in LVT and SLVT, at SS and FF), so a cell
that a later kit adds is caught as well. A cell is banned when its drive
suffix is xp33, or when it is an SLVT cell that holds state. A cell holds
state when its Liberty has an ``ff``, ``latch`` or ``statetable`` group or
marks it as an integrated clock gate. We take the safe reading of "SLVT
flip-flops" here, so SLVT latches and clock gates are banned too. The
installed kit gives 93 banned cells: 60 xp33 cells (30 functions in two
flavors) and 33 SLVT sequential cells. The frozen design has no cell of the
second kind, since the flow bars SLVT sequential cells from synthesis on.

Twelve of the xp33 functions have a legal drive. Such a cell takes the weakest
legal drive of the same Liberty function and pins in its own Vt (OAI22xp33
becomes OAI22xp5, NAND3xp33 becomes NAND3x1), and a banned SLVT sequential
cell takes its LVT twin. The other 18 functions exist only in xp33, one more
than the architecture counted. Each is rebuilt from legal cells of its own Vt:
a cell of the same function under another pin order, or a pair. A pair is
either the complement and an inverter, or a split F = H(g(S), R) in which an
inner cell computes g, or its complement, over a subset S of the inputs and
the outer cell computes H from the other inputs and the inner output. The
script evaluates every candidate over all input values against the banned
cell's Liberty function and stops if one differs. It keeps one plan for each
set of inputs that reach the outer cell directly (180 plans in all). The
smallest plans are these.

===============  ============================================  =========
Function (xp33)  Smallest legal replacement                    Area, um2
===============  ============================================  =========
A2O1A1I          AO21x1 (A1, A2, B) into NAND2xp5 with C       0.146
AOI32            AND3x1 (A1 to A3) into AOI21xp5               0.160
OAI32            OR3x1 (A1 to A3) into OAI21xp5                0.160
AOI311           AND2x2 (A1, A2) into AOI211xp5                0.175
OAI311           OR2x2 (A1, A2) into OAI211xp5                 0.175
AOI321           AND3x1 (A1 to A3) into AOI211xp5              0.175
OAI321           OR3x1 (A1 to A3) into OAI211xp5               0.175
AOI222           AND2x2 (A1, A2) into AOI221xp5                0.190
OAI222           OR2x2 (A1, A2) into OAI221xp5                 0.190
OAI322           OR3x1 (A1 to A3) into OAI221xp5               0.190
AOI33, OAI33     AO33x2 or OA33x2 and INVx1                    0.190
AOI331, OAI331   AO331x1 or OA331x1 and INVx1                  0.190
AOI332, OAI332   AO332x1 or OA332x1 and INVx1                  0.204
AOI333, OAI333   AO333x1 or OA333x1 and INVx1                  0.219
===============  ============================================  =========

For example, OAI322 is NOT((A1+A2+A3)(B1+B2)(C1+C2)). Its smallest plan puts
A1 to A3 on an OR3x1, whose output drives input C of an OAI221xp5 that takes
the B and C pairs. A plan with the OR3 on another group would leave A1 to A3
the direct way. The ECO picks the plan for each instance after the swaps. Where
the banned cell's output has under 60 ps of setup slack on the updated wires,
it takes the plan with the best worst input, counting 20 ps more for each
input that passes the inner cell. Elsewhere it takes the smallest plan. No
two-cell split gives A1 or A2 of A2O1A1I a direct way.

Updated wire model
~~~~~~~~~~~~~~~~~~

The script copies the kit's extraction rules with the coupling and fringe
columns of every M1 to M7 table scaled by 1.12 (2,005 rows). The resistance
tables, the resistance column, the vias and the M8 and M9 tables stay as they
are (933 rows). The layer values that repair uses for new wires are scaled the
same way, M1 to M7 and the signal and clock averages, in a file that the ECO
sources after the flow's setup. On the frozen layout of run ``final-k8-5`` the
summed extracted wire capacitance is 452.4 pF with the kit's rules and
506.7 pF with the updated ones (114,838 nets, 1.120 times as much).

The ECO
~~~~~~~

The ECO runs on the frozen ``14_final.odb`` in three stages. Each stage times
on extracted wires that it reads back from SPEF, with the SDC read after them
so that the port budgets see the extracted clock.

=====================  ====================================================
Stage                  Work
=====================  ====================================================
Banned cells           fillers removed, swaps, remap plans chosen, remaps,
                       legalisation of the changed cells, incremental route
Repair                 up to three rounds of slew, load, setup and hold
                       repair on the flow's constraints, each legalised,
                       routed and extracted again
Shift hold and final   hold repair on the shift mode's constraints, fill,
                       supply connections, database, DEF, netlist, SPEF
=====================  ====================================================

The banned list is set as don't-use before any repair. Repair neither moves
cells nor rebuilds logic, so the clock tree and the frozen logic stay, and the
outline, macros and pins are never touched. Around each legalisation every
unchanged cell is locked, so only new and changed cells move. Each net whose
pins changed or moved loses its wire and is routed again. For a swap that
keeps the pin shapes, such as INVxp67 for INVxp33, the wires stay. The flow's
constraints leave ``scan_in`` false, so the hold of the scan inputs into their
first flops is repaired in the last stage on the shift mode's own constraints.

Before the first repair round, every macro input with less than 20 ps of setup
slack whose wire runs over 1.4 times the span of its net is wired anew, bound
to M6 and M7 within 1.2 times that span. The write data of slot 0's outer
feature macros crosses a raw column from the band, and a detour there puts
most of such a path into one wire once the update's capacitance is on it.

A routing call that leaves markers is followed by one more, up to six calls.
Clock nets keep their wires in these calls. Before each, every
cell that stands against an instance named by a marker is moved one site off
it, and the nets that the markers name lose their wires. A swap to a wider
drive can put a cell against a flop whose pin access then breaks an
end-of-line rule on M2, and no further call mends that alone. The last stage
fails if the final route leaves a marker.

``make kit-eco-figures`` compares the frozen and the ECO'd DEF and fails on a
banned instance left, or on a changed outline, pin, macro or clock tree cell
or net. ``make kit-eco-clock`` and ``make kit-eco-scan-shift`` run the clock
report and the scan flush on the ECO'd layout, and ``make kit-eco-gds`` merges
its GDS.

Results
~~~~~~~

These figures are from run ``kit-eco-k8-5``, the ECO on run ``final-k8-5``.
Setup is at SS and hold at FF, from the router's timer on extracted wires. The
column after the swaps and remaps is timed on the flow's constraints, which
are those of ``func`` with ``scan_en`` free. The SRAM views are typical-only,
so the timing figures are estimates.

============================  ===========  ==========  ===========  ===========
Figure                        Frozen       Frozen,     After        ECO'd
                                           updated     swaps and
                                           wires       remaps
============================  ===========  ==========  ===========  ===========
Setup WNS, ``func``, ps       +11.6        +0.3        -35.8        +0.7
Hold WNS, ``func``, ps        +12.5        +12.6       +9.3         +11.6
Hold WNS, ``shift``, ps       -2.4         +0.2        not timed    +11.6
Insertion at SS, ps           356.5        372.2       not timed    373.1
Skew at SS, ps                42.2         44.1        not timed    43.7
Insertion and skew at FF, ps  227.6, 30.1  not timed   not timed    238.8, 32.2
Banned instances              28,673       28,673      0            0
Router markers                0            0           0            0
SLVT share                    25.26%       25.26%      not counted  25.43%
Utilization                   65.09%       65.09%      not counted  65.30%
============================  ===========  ==========  ===========  ===========

The ECO changed these instances, 31,885 in all, and left 16 of 16 scan chains
flushing.

==================================================  ========
Change                                              Count
==================================================  ========
Swapped to the next drive                           26,600
of those sized again by repair                      29
Remapped, the outer cell keeping the name           2,073
Inner cells of the remaps                           2,073
Resized by repair (47 only to the other Vt)         402
Hold buffers added                                  730
Removed                                             0
Moved (mostly swaps to a wider cell)                3,190
==================================================  ========

Seven cells end with their frozen master but moved by one or two sites,
because a repair round changed them and they were legalised with the changed
cells. The clock tree's 1,403 cells and 1,404 nets, the 42 macros and the 81
pins are unchanged.

On ``final-k8-5`` the update alone costs 11.3 ps of setup at the worst path and
15.7 ps of insertion at SS. The remaps cost a further 36 ps before repair, on the
similarity, softmax and feature paths where two or three remapped cells stand
in series, and repair wins it back by sizing. The ECO meets setup there with
0.7 ps, short of the few ps we aim for. Its worst ends are the
feature unit's ``pair_west_q[1][18]``, whose path holds two A2O1A1I remaps
entered on A inputs, and the write data of slot 0's first feature macro,
which had only 0.3 ps on the frozen layout with the updated wires. The hold
of ``shift`` at FF reads -2.4 ps on the frozen layout in the router's timer,
where sign-off reads +4.7 ps.

The same stages on the rebuilt frozen layout of run ``final-k8-6`` (run
``kit-eco-k8-6``) give these figures. There the first route left 9 markers,
where three OAI31xp67 cells stood against scan flops. They were moved a site
and the second call routed clean.

============================  ===========  ==========  ===========  ===========
Figure                        Frozen       Frozen,     After        ECO'd
                                           updated     swaps and
                                           wires       remaps
============================  ===========  ==========  ===========  ===========
Setup WNS, ``func``, ps       +35.1        +9.2        -6.9         +10.1
Hold WNS, ``func``, ps        +12.7        +12.8       +11.8        +12.8
Hold WNS, ``shift``, ps       not timed    -0.0        not timed    +12.8
Insertion at SS, ps           314.7        not timed   not timed    326.4
Skew at SS, ps                42.5         not timed   not timed    43.8
Insertion and skew at FF, ps  211.4, 36.2  not timed   not timed    218.6, 37.2
Banned instances              29,673       29,673      0            0
Router markers                0            0           0            0
SLVT share                    24.72%       24.72%      not counted  24.88%
Utilization                   65.30%       65.30%      not counted  65.50%
============================  ===========  ==========  ===========  ===========

It changed 32,321 instances: 27,662 swapped, 2,011 remapped with as many inner
cells, 46 resized, 589 hold buffers added and 4,253 moved, with the clock
tree, macros and pins unchanged, and 16 of 16 scan chains flush. The summed wire capacitance of that frozen
layout goes from 450.9 pF to 505.1 pF under the updated rules.

On ``final-k8-6`` the update alone costs 25.9 ps of setup and the remaps 16.1 ps
more before repair. The ECO ends with 10.1 ps, inside the 35 ps that the frozen
design keeps. Sign-off of the ECO'd and bypass layouts is in the record "Release 1.1".

On the frozen layout of the RTL in which status beats take credits (run
``layout-status-credits-b``, outline fixed at the frozen 8704 sites by 1301
rows), the same stages (run ``layout-status-credits-c``) changed 33,434
instances: 28,313 swapped, 2,172 remapped with as many inner cells, none
resized, 777 hold buffers added and 3,833 moved. The route after the swaps
took four calls. Seven macro inputs were wired anew before repair, among them
``wd_in[16]`` of slot 0's first feature macro, whose wire went from 251.7 um
to 113 um for a span of 111.5 um. The ECO ends with +11.2 ps of setup and
+12.8 ps of hold in its own reports, and the record "Status beats take
credits" gives its sign-off.

Bypass ECO (release 1.1)
------------------------

Release 1.1 adds bypass mode to the ECO'd block as a functional ECO on its
final database (``make kit-eco``), so that neither released database changes.
The RTL and bench changes stand as patches in ``eco/bypass``, and ``make
bypass-src`` applies them to copies under ``build/bypass/src``. ``make
bypass-eco`` then edits ``build/eco/kit_eco.odb`` by script.

The patch needs two flops and 17 gates, and the scan links one inverter for
each flop. We write them as cells of the updated kit (LVT, no xp33 drive),
read the nets they need from named registers of the ECO'd netlist, and let the
equivalence proof confirm the result against the patched RTL.

==============================  ===================================================  =====
Logic                           Cells                                                Count
==============================  ===================================================  =====
Address decode of 0x004         AND4, AND4, AND3, NOR2 into AND4                     5
``MODE`` register               INV, AO22 and NOR2 for load and reset, SDFH, INV     5
Fallback flag                   OR2 at the D pin of the first aggregation stage      1
Status snapshot                 SDFH on the snapshot's gated clock, INV              2
Bit 11 of the output register   NAND2 (a new beat is taken), AND4, OR2, NAND2,       6
                                AND4, OR2 at the D pin of ``m_axis_tdata[11]``
Scan links                      INV after each new flop                              2
==============================  ===================================================  =====

Bit 11 is ORed into the output register's D pin only in a cycle in which the
register takes a new beat (``m_axis_tready`` high or ``m_axis_tvalid`` low)
with a status beat 0 selected, because the held value already carries it.

Each cell goes into the free sites nearest the mean position of the placed
cells on its nets. A flop counts its leaf clock net and no scan link, and a
net of more than 24 pins counts only its driver. The fillers in those sites
are removed and the gaps are filled again after routing, so no other cell
moves. Each new flop takes the clock net of its neighbour (``stage_write`` in
the configuration, ``snap_code`` in the output stage) and joins the nearest
of the chains that hold 1416 flops, between two rising-edge flops. Every
link of a chain inverts, so an inverter after the new flop keeps the value
and polarity that reach the next flop. Those two chains then hold 1417 flops,
as ten others already do, so the 16 chains stay within one flop of each
other. Only the nets whose pins changed lose their wires and are routed
again, and the stage fails if the route leaves a marker. Hold on the new
paths is repaired only if the routed design falls under 4 ps.

``make bypass-timing``, ``bypass-figures``, ``bypass-clock``,
``bypass-scan-shift`` and ``bypass-gds`` check the result, as the kit
update's targets do. ``bypass-figures`` fails on a new clock sink other than
the two new flops.

Sign-off's equivalence takes, as the synthesized netlist after the
functional change, the released synthesis with the same cells added by the
same script (``make bypass-synth``, flow/bypass_synth.tcl), less the two scan
inverters. Its registers are those of the layout netlist by name. A new
synthesis of the patched RTL would restructure the datapath, and its
registers could then not all be matched to the layout's. Sign-off's ``rtl``
check compares the bypass netlist with the patched RTL itself.

The results are in the record of the bypass ECO in runs/. In run
``bypass-eco-1`` the stage added the 21 cells within 3.2 um of their
targets, moved and resized none, routed 31 nets again with no marker, and
left setup at SS (+10.1 ps) and hold at SS and FF (+23.3 and +12.8 ps) as
they were in every mode, with insertion 326.3 ps and skew 43.8 ps at SS and
0 banned instances.
