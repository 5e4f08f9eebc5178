==========================
Parrot-RBF Specification
==========================

1 Design
========

Parrot-RBF is the receive micro-beamformer of one 512-element sub-array of a 4,096-element
matrix-array ultrasound probe ASIC, and the chip carries eight of them. The front end delivers
one-bit sigma-delta bitstreams, one tick per element every eight core cycles. Parrot-RBF keeps
the last 256 ticks of every element, delays each element separately for each beam, sums each
8 x 8 patch into ternary beam sums and decimates every beam by 8 to 16-bit samples. Eight
tiles (``rbf_tile``, instances ``u_tile_0`` to ``u_tile_7``) each serve one patch and form
eight beams, so the block delivers 64 beam streams on one sample bus at one sample per cycle.
The configuration of every beam and the start of every receive line arrive as packets on a
command stream in a clock domain of its own.

The block is built in ASAP7 for a core clock of 1.2 GHz as one hardened tile placed eight times
under the top level ``rbf_top``. Release 1.4 was closed at 1.125 GHz, and parts of that grade
come from the same build (section 15). The top holds the 16 delay memories, the feeders that
write them, the sequencer, the command receiver and the output merge. The ports, the packet
format, the register map and the reset outcomes seen at the ports are given in the Parrot-RBF
Interface datasheet. This document gives the architecture, the arithmetic and the physical plan,
and derives the main sizes and margins.

The main figures are listed below.

======================== =====================================================================
Item                     Value
======================== =====================================================================
core clock               ``core_clk``, 833.3 ps (1.2 GHz) at SS, 0.63 V, 100 C
command clock            ``cmd_clk``, 4.0 ns (250 MHz), asynchronous to ``core_clk``
tick rate                150 MHz per element (one tick every 8 cycles, 6.67 ns)
delay memory             256 ticks per element (1.707 us), 16 macros of 128 x 64 bits
legal delay              12 to 240 ticks (80 ns to 1.60 us), spread over the beams of one
                         element at most 56 ticks
beams                    8 per tile, 64 streams in all
decimation               8 (CIC by 4, halfband by 2), one sample per block of 8 ticks
sample                   16-bit two's complement, 2 fractional bits, magnitude at most 19,456
stream rate              18.75 MS/s per stream, 1 sample per cycle on the sample bus
cells                    21,839 per tile and 14,440 at the top in synthesis, about 189,000 in
                         all; 25,556 and 20,061 once placed, routed and repaired, about
                         224,500 in all (run 28)
tile outline             105.8 x 88.6 um
die                      266.1 x 391.0 um
======================== =====================================================================

2 Architecture and data flow
============================

Data flows from south to north along a vertical spine. The element bus enters at the south
edge, and the sample bus and the command stream use the north edge. The top is arranged in four
rows. Every row holds two tiles, one on each side of the spine, the two SRAM pairs of their
patches, their two feeders and the spine registers facing the tiles. The units are listed
below in the order of the data flow.

================== ======= ===================================================================
Unit               Level   Function
================== ======= ===================================================================
element input      top     registers ``elem_data``, ``elem_patch`` and ``elem_line`` at the
                           south edge and finds tick 0
sequencer          top     owns all timing: frame count, block number, line starts and
                           register writes, sent north on ``seq_`` and ``cfg_``
row pipeline       top     one register stage per row for the element bus, ``seq_`` and
                           ``cfg_``, so every row sees them in the same order, one cycle apart
feeder             top     one per patch; gathers 4 ticks of its 64 elements and writes them
                           into the patch's two macros with a nibble mask
delay memory       top     ``rbf_delay_ram`` around ``fakeregfile_128x64``, two per patch
spine registers    top     falling-edge flops at the macro inputs, rising-edge register on
                           the read data
delay evaluator    tile    per beam, the delay of every element from the active parameters;
                           one element per cycle for all beams; read address and step flags
extractor          tile    a 128-tick window per element and a funnel shifter per beam that
                           takes the beam's 8 ticks
compensation       tile    zeroes the repeated tick of a delay step and carries its
                           correction (section 6)
accumulators       tile    8 beams x 8 ticks, 8-bit sums of the 64 ternary values
CIC                tile    third order, decimation 4, 14 bits, one datapath for all beams
halfband           tile    7 taps, decimation 2, one round-half-up to 16 bits
tile output        tile    beam b of the last block in its own slot of the frame
merge              top     OR chain with one register stage per row, running north
command receiver   top     ``cmd_clk`` domain at the north end: bursts, CRC-8, packets
packet FIFO        top     4 entries with Gray pointers from ``cmd_clk`` to ``core_clk``
entry stage        top     one register stage between the FIFO and the sequencer that carries
                           the FIFO's head entry south to the sequencer
================== ======= ===================================================================

A frame is 64 core cycles, in which a tile evaluates the 64 elements of its patch for all
beams and finishes one block of 8 ticks for every beam. The sequencer runs frames freely from
reset and never realigns them. Frame k of a row reads block B = 8k (mod 256), and each row's
frames start one cycle after the row below.

3 Pipeline
==========

3.1 Element bus and feeders
---------------------------

The front end presents the patches 0 to 7 in turn, one per cycle. From tick 0 (the first
patch-0 beat after the design is ready) the beat in cycle c is patch c mod 8 of tick c div 8,
so tick t of patch p enters in cycle 8t + p and a group of four ticks (group g, ticks 4g to
4g + 3) takes the 32 cycles 32g to 32g + 31. The input stage registers the bus at the south
edge and the row pipeline carries it north, one stage per row.

Each feeder holds a double buffer of two halves of 64 x 4 bits. While one half gathers group g
from its patch's beats, the other half writes group g - 1 into the macros. The writes of a group
take 32 consecutive cycles, and they must start after the last beat of the group has reached the
feeder and end before group g + 2 starts to gather into the same half. The first write of
group g must therefore leave the buffer 32 or 33 cycles after the patch-0 beat of the group's
first tick, and the design takes 33.

The sequencer starts frame k 24 cycles after the cycle in which the patch-0 beat of tick 8k
stands in the input stage (the frame phase, ``FRAME_PHASE`` = 24), and the frame signals travel
north in the same stages as the beats. At a tile of row r frame cycle 0 of frame k therefore
comes 27 + r cycles after that beat was at the south pins. The phase lets the sequencer announce
a line 16 cycles ahead of its first frame even when the mark falls on the block's first tick
(section 5.3). The write schedule follows from the phase. Write w of the schedule (group
w div 32, slot w mod 32) leaves the buffer in frame cycle w + 9 (``WRITE_LAG`` = 9, so that
FRAME_PHASE + WRITE_LAG = 33) and reaches the macros two cycles later. Group g is therefore
written at the 32 macro edges from frame cycle 32g + 11 to 32g + 42, counted from frame 0, and
the first write of group 0 leaves the buffer in frame cycle 9 of frame 0.

3.2 Tile frame
--------------

The tile numbers the cycles of a frame from frame cycle 0, the cycle in which ``seq_frame`` = 1
at its input pin. The events for element e of the frame's block are listed below. The read
timing is fixed, and the top relies on it.

============== ===============================================================================
Frame cycle    Event
============== ===============================================================================
e + 2          ``rd_addr_0`` and ``rd_addr_1`` leave the tile's output register
e + 2          the spine's falling-edge flops capture the read address, next to the macro
e + 3          both macros read on the rising edge that starts the cycle, and the write port
               writes two elements of the feeder's group (section 4.3)
e + 4          the spine's data register holds the two words, valid at the tile pins
e + 5          the tile's input register holds the words; the extractor starts
e + 5 onwards  funnel shift (two stages), compensation, accumulation of element e
============== ===============================================================================

The delay evaluator serves one element per cycle for all beams. Element e enters it in frame
cycle e - 4 (cycle e + 60 of the frame before), and the read control forms its addresses in
cycle e + 1, so they leave in cycle e + 2. Element 0 of a frame is therefore evaluated while
the frame before is still being read, and a line must be known before its first frame begins.
The sequencer announces it with ``seq_start`` in frame cycle 48 of the frame before
(``START_LEAD`` = 16 cycles ahead), and each part of the tile changes over to the new line at
the first element that it handles for the line, as listed below.

============== ===============================================================================
Frame cycle    Change at the announced line
============== ===============================================================================
48             ``seq_start`` and ``seq_wait`` at the tile pins (frame before the line)
60             the armed bank, C included, is copied into the active bank and F_acc is loaded
61             C_acc is loaded from the active bank's C
62             the legal-range limits of the read window take the line's wait (section 5.4)
1              the line's first frame: ``seq_wait`` and the read enable apply from element 0,
               and the first-block flag travels with every element down to the filters
============== ===============================================================================

The round trip from the tile's address register to its input register is 3 cycles (2.5 ns at
833.3 ps), half of the 6 cycles (5.0 ns) that the architecture allows. The evaluator passes
each beam's 7-bit window offset and step flag down a delay line that matches the round trip,
so they meet the data in the extractor.

The extractor keeps the 128-tick window in a register duplicated for the two halves of the
beams, to halve its fan-out. Each beam's funnel shifter takes 8 consecutive ticks at the beam's
offset, in two register stages (a coarse shift by 64, 32 and 16, then the fine shift). Only 8
ticks are needed, because the repeated tick of a step is the block's first tick.

The accumulators update in one cycle. Element e is added in frame cycle e + 8 (element 63 in
cycle 7 of the next frame). The value of element 0 loads them and every later element adds to
them. After element 63 the sums of the block move to an output buffer, so the next
frame's element 0 can load without a gap. The CIC and the halfband take the buffered sums one
at a time, with per-beam state in one shared datapath, and finish every beam within the next
frame.

3.3 Output slots and merge
--------------------------

The tile emits beam b of its last finished block in frame cycle (8b + ``seq_slot`` +
OUT_OFFSET) mod 64 of its own frame, where ``seq_slot`` is the tile's index and OUT_OFFSET is a
constant of the tile. ``rbf_tile`` sets OUT_OFFSET = 8. The block read in frame k leaves in
frame k + 2, from frame cycle 8 + ``seq_slot`` (beam 0) to frame cycle ``seq_slot`` of frame
k + 3 (beam 7), the earliest slots at which every beam's sample is ready.

The merge is an OR chain with exactly one register stage per row running north, like
``seq_``. A row's frames start one cycle after the row below, and its samples pass one merge
stage fewer to the north end, so the two delays cancel and every tile keeps its own slot at
the output with no FIFO. The bus therefore carries, for
every block, beam 0 of tiles 0 to 7, then beam 1 of tiles 0 to 7, and so on to beam 7, one
sample per cycle with no gap between blocks or lines. Row r holds tiles 2r (west) and 2r + 1
(east).

The path from the element bus to the sample bus is listed below for block m of a line whose
first block boundary is B0, counted in cycles from the one in which the patch-0 beat of tick
B0 + 8m is at the south pins.

============================ ==========================================================
Cycles                       Step
============================ ==========================================================
0                            patch-0 beat at the south pins
1                            input stage; the sequencer sees the beat and any mark
25                           the sequencer starts frame k (frame phase 24)
26                           ``seq_`` leaves the sequencer
27 + r                       frame cycle 0 at the tiles of row r
27 + r + 128 + 8b + t + 8    tile t emits beam b (frame k + 2)
6 - r more                   port register, merge stages of rows r to 3, output stage
169 + 8b + t                 sample of tile t, beam b on the sample bus
============================ ==========================================================

The row terms cancel, so the bus carries block m's 64 samples in cycles 169 to 232 after the
beat, and the first sample of a line appears 169 cycles after the patch-0 beat of tick B0.
A simulation of the RTL (a line marked on tick 89, so B0 = 96) gave the same 169 cycles.

4 Delay memory
==============

4.1 Organisation
----------------

Every patch has two macros (``u_ram_p<p>_m<m>``, m = 0 and 1), each 128 words of 64 bits, so a
patch stores 256 ticks for each of its 64 elements. The mapping from tick to bit is given
below for tick t (kept mod 256) of element e.

================ ==============================================================================
Item             Mapping
================ ==============================================================================
word             w = t[7:6], four words of 64 ticks per element
bit              t[5:0] of word w
macro            (w + e) mod 2
address          {e[5:0], w[1]}
group            g = t div 4, nibble g[3:0] of word g[5:4]
================ ==============================================================================

Words w and w + 1 of one element always sit in different macros, so a window of two
consecutive words (128 ticks) takes one read from each macro in one cycle.

4.2 Writes
----------

A feeder writes one group of four ticks per element. The write data is the 4-bit nibble
replicated 16 times across the 64-bit word, and the bit mask selects nibble g[3:0], so one
write changes exactly four ticks of one element and keeps the other 60. The macro takes bits
whose mask bit is 1.

4.3 Write order
---------------

At the macro edge that reads element e (frame cycle e + 3), the write port writes element
j = ((e mod 32) + 16) mod 32 of one macro and element 32 + (j xor 1) of the other. The two
elements differ in parity, so each lands in a different macro, and every macro writes exactly
once per cycle, which keeps the write port fully busy. Over the 32 edges that write a group
(section 3.1) the feeder writes all 64 of its elements.

The write never meets the read. The addresses of both ports hold the element number in their
upper six bits, so a collision needs the written element to equal e. Element j differs from e
in bit 4 for e < 32 and lies below 32 for e >= 32. Element 32 + (j xor 1) lies at or above 32
and, for e >= 32, differs from e in both bit 4 and bit 0. The project's macro model stops the
simulation if one address is ever read and written in one cycle.

4.4 Clear
---------

After a core reset the feeders write 0x5555_5555_5555_5555 with all mask bits set to all 128
addresses of all 16 macros, one address per cycle, in 128 cycles. The design is ready at most
160 cycles after ``core_rst_n`` rises (in the RTL the first beat that can be tick 0 is the one
sampled at the 131st rising edge), and the element bus is ignored until then. A cleared word
reads as ticks 1, 0, 1, 0, ..., that is values +1 and -1 alternating at half the tick rate, with
a mean of zero. The CIC's transfer function ((1 - z^-4) / (1 - z^-1))^3 has a triple zero at
z = -1, so the cleared ticks give no output once the CIC holds 10 of them (the sum of
1 3 6 10 12 12 10 6 3 1 with alternating signs is 0). A line that reads cleared ticks at its
start therefore shows only the filters' start-up transient in its first few samples, which the
reference model reproduces, and not a full-scale offset.

4.5 Legal delay range
---------------------

The write schedule bounds the delay from both sides. Frame k reads the ticks
B + j - n_eff (B = 8k, j = 0 to 7) of each element.

The lower bound comes from the write lag. Group g is written at the edges from frame cycle
32g + 11 to 32g + 42 (section 3.1), so counted in frame k, group 2k - 2 is written from cycle
-53 to -22, before any read of the frame, and group 2k - 1 from cycle -21 to 10. In this order
each element of group 2k - 1 is written before its own read in frame k, but no element of
group 2k is. The newest tick read is 8k + 7 - n_eff, which must lie in group 2k - 1 or earlier,
so n_eff >= 8. The specification takes 12 ticks, the bound with whole groups, 4 ticks inside
this limit.

The upper bound comes from the overwrite. Tick T shares its position with tick T + 256, which
belongs to group T div 4 + 64. The oldest tick read by frame k is 8k - n_eff. For
n_eff <= 248 its replacement lies in group 2k + 2 or later, written from frame cycle 75 of
frame k on, after the frame's last read in cycle 66. For n_eff = 249 to 252 it lies in group
2k + 1, written from cycle 43, which reaches the highest elements before their reads, so
n_eff <= 248. The specification takes 240 ticks, 8 ticks inside this limit.

Outside 12 to 240 the beam reads ticks that are not yet written or already replaced. Its
samples are unspecified, never unknown, and no other beam and no timing is affected.

5 Delay law
===========

5.1 Parameters and formats
--------------------------

Every beam has six 16-bit parameters, in three banks (pending, armed, active). The formats are
listed below. All arithmetic is exact integer arithmetic in units of 2^-16 tick, with no
rounding except the floor that gives the tick count.

====== ========================================= ==============================================
Param  Format                                    Use
====== ========================================= ==============================================
C      unsigned 8.8 ticks                        C_acc (unsigned 8.16, 24 bits) loads C << 8
                                                 at the line start
C_INC  unsigned 0.16 ticks per block             C_acc += C_INC every block, mod 2^24
SX     signed 6.10 ticks per pitch               steering along x
SY     signed 6.10 ticks per pitch               steering along y
F      signed 3.13 ticks per pitch²              F_acc (signed 3.21, 24 bits) loads F << 8 at
                                                 the line start
F_INC  signed, 2^-21 ticks per pitch² per block  F_acc += F_INC (sign-extended) every block,
                                                 mod 2^24
====== ========================================= ==============================================

5.2 Delay of an element
-----------------------

Element e (0 to 63) has the doubled coordinates X = 2 (e mod 8) - 7 and Y = 2 (e div 8) - 7,
odd integers from -7 to 7 (the pitch coordinates are X/2 and Y/2), and R = X² + Y². Block m of
a line (m = 0, 1, ...) uses::

    C_acc = (C << 8) + m C_INC  (mod 2^24)
    F_acc = (F << 8) + m F_INC  (mod 2^24, as signed)
    F16   = F_acc >> 8          (arithmetic, floor)
    D     = C_acc + 32 X SX + 32 Y SY + 2 R F16
    n     = D >> 16             (floor)
    n_eff = n + w

The factors follow from the formats. X SX / 2 in units of 2^-10 tick is 32 X SX in units of
2^-16, and R F16 / 4 in units of 2^-13 tick is 2 R F16 in units of 2^-16. C_acc lies below
2^24, and 32 X SX, 32 Y SY and 2 R F16 each lie within ±2^23, so D lies between -2^25 and 2^26
and 27 bits signed hold it. Line-relative output tick s = 8m + j (j = 0 to 7) reads element
tick B0 + 8m + j - n_eff.

5.3 Line start
--------------

Frames run freely, so a line cannot start at an arbitrary tick. When the sequencer sees
``elem_line`` on the patch-0 beat of tick tL while a line is armed, the line's first block
boundary is B0 = tL rounded up to a multiple of 8, and w = B0 - tL (0 to 7) ticks have been
waited. The sequencer gives ``seq_start`` = 1 and ``seq_wait`` = w in frame cycle 48 of the
frame before the one of block B0, and every tile adds w to every delay of the line. Output
tick s = 0 therefore reads tick tL - n, so a line's delays count from the marked tick whatever
its phase against the frames. The line start copies the armed bank into the active bank,
reloads C_acc and F_acc, and clears the filters and the compensation carries. The mark is seen
at the latest 24 cycles before the frame of block B0 (section 3.1), so the announcement is
always in time. A mark on tick 0 is not taken, because no frame precedes block 0 to announce
it.

5.4 Read window
---------------

For each element the tile reads the two words w0 = ((B - nmax) >> 6) mod 4 and w0 + 1, where
B = B0 + 8m (mod 256) and nmax is the largest n_eff of the element over the beams whose delay
lies in 12 to 240. Beam b takes
the 8 ticks at offset o = (B - n_eff - 64 w0) mod 128 of the window {word w0 + 1, word w0}.
The offset is o = (nmax - n_eff) + ((B - nmax) mod 64), at most (nmax - n_eff) + 63, and the
beam needs ticks o to o + 7 inside the 128-tick window. The exact limit is therefore
nmax - n_eff <= 57. The specification takes a spread of 56 ticks per element, a multiple of
the block. A beam more than 56 ticks below the element's largest legal delay has unspecified
samples, and the other beams are not affected. A beam whose delay lies outside 12 to 240 is
left out of nmax, so that it cannot move the window of the others.

5.5 Steps
---------

For m >= 1, a step of element e in beam b is n_eff(m) = n_eff(m - 1) + 1, where n_eff(m - 1)
uses block m - 1's accumulators (w cancels). A step repeats one tick, and section 6 corrects
it. Any other change (a rise of 2 or more, or a fall) is plain delayed reading with no
correction. There is no step at m = 0. C_INC alone moves the delay by less than one tick per
block. F_INC adds at most 2 x 98 x 128 units of 2^-16 per block at the corners (0.38 tick), so
combined with a large C_INC a corner element can rise by 2 in one block. Such a rise is
legal and is read as plain delay.

6 Compensation
==============

A step repeats the block's first tick. Left alone, the repeated tick adds a full-scale value
to the sum, which the decimator turns into a step error. The compensation replaces it with
zero and carries the ideal value, the mean of its two neighbours, to a later sample.

Tick bits map to values s = +1 (bit 1) and s = -1 (bit 0). Each element and beam has a carry q
in {-1, 0, +1}, cleared at the line start. For block m with ticks s_0 to s_7 the rule is:

::

    start = 0
    if step:  v_0 = 0 ; q = clamp(q + (s_0 + s_1) / 2, -1, +1) ; start = 1
    for j = start .. 7:
        if q != 0 and s_j == -q:  v_j = 0 ; q = 0
        else:                     v_j = s_j

(s_0 + s_1) / 2 is exact (-1, 0 or +1). The carry is released by zeroing the element's next
sample of the opposite sign, which moves the running sum by q. The running sum of v therefore
follows the interpolated stream (the stream with the inserted tick set to the mean of its
neighbours) with a difference of exactly q, which is at most one unit. The clamp drops one unit
only when a second step meets a carry of the same sign before an opposite sample. The
examples below show the rule for one block.

========== ======================= ========== ======================= ==========
Step       s_0 .. s_7              q before   v_0 .. v_7              q after
========== ======================= ========== ======================= ==========
yes        + + + - + - + +         0          0 + + 0 + - + +         0
yes        + - - + + - + +         0          0 - - + + - + +         0
yes        + + + + + + + +         0          0 + + + + + + +         +1
no         + + - - + + + +         +1         + + 0 - + + + +         0
yes        + + + + + + + +         +1         0 + + + + + + +         +1
========== ======================= ========== ======================= ==========

The carry takes 2 bits per element and beam. A step also needs n_eff(m - 1). Within one line
a delay moves by -1 to +2 ticks per block unless an accumulator wraps (section 5.5), so the two
low bits of the previous block's delay find a step as a rise of 1 mod 4, and the evaluator
blocks the step in a block where an accumulator wraps. The state is therefore 4 bits per
element and beam, 64 x 8 x 4 = 2,048 bits per tile, read and written once per frame in element
order.

Every beam handles the same element in the same cycle, so the tile keeps the state of all
beams in one history of 64 entries of 32 bits, arranged as 8 columns of 8 stages. A one-hot
column pointer advances every cycle and opens one column's clock gate. In that cycle the
column's last stage is read, and at the end of the cycle the column shifts: the new entry
enters stage 0, and every other stage takes the complement of the stage before it, so that
the ASAP7 scan flops, which have only an inverted output, chain without inverters. An entry
comes back from its column 64 cycles after it was written, when the pointer has passed the
column eight times, and each history flop is clocked once in eight cycles.

The pointer runs free of the frame count and is reset with the tile, while the history is
not reset. Reset opens every column gate, so the entries read in the 64 cycles after a reset
are not those that a plain 64-stage shift would give. They are never used for a line's
output. A line's first block ignores the history and rewrites every entry, and a line can
start no earlier than a frame mark and an announced start after the reset (section 3.2).

7 Arithmetic formats
====================

7.1 Method
----------

Every word length in the signal chain is set from the extreme values that the signal can
reach at that point, so no stage can saturate, and quantization happens once, at the last
stage. This follows Field Programmable Gate Arrays (FPGA) versus Digital Signal Processors
(DSP), section "Arithmétique à précision limitée": its subsection "Quantification des
signaux" chooses the integer bits from the extremal values at each point of the system, so
that no overflow can occur, and recommends a single rounding per cell, because rounding keeps
the error within half an LSB where truncation biases it by up to one LSB. Formats below are
given as [total bits, fractional bits], the notation of the same section.

The formats are listed below.

=============== =========== ================= ==============================================
Signal          Format      Range             Reason
=============== =========== ================= ==============================================
v               [2 0]       -1 to +1          ternary value after compensation
A (accumulator) [8 0]       -64 to +64        64 ternary values
CIC state       [14 0]      wraps             8 + 3 log2(4) bits, exact under wrap-around
c (CIC output)  [14 0]      -4,096 to +4,096  gain (R M)^N = 4^3 = 64
coefficients    [12 11]     -96 to 1,024      halfband taps in units of 2^-11
halfband sum    [25 11]     ±9,961,472        4,096 x 2,432
y (sample)      [16 2]      ±19,456           one round-half-up
=============== =========== ================= ==============================================

7.2 Accumulator
---------------

A beam sum adds 64 values of -1, 0 or +1, so it lies in -64 to +64. Seven bits hold -64 to
+63 only, so the accumulator has 8 bits.

7.3 CIC
-------

The CIC has order N = 3, decimation R = 4 and delay M = 1. Its integrators run every tick
(I1 += A, I2 += I1, I3 += I2, each with the new value of the stage before), and the combs run at
s = 4i + 3 (c[i] = comb3(comb2(comb1(I3))), combK(x) = x - x_prev). Its impulse response is
g = 1 3 6 10 12 12 10 6 3 1 and its DC gain (R M)^N = 64, so the magnitude of c is at most
64 x 64 = 4,096. A 13-bit word ends at +4,095, so c needs 8 + 3 log2(4) = 14 bits. The
integrators grow without bound, but in two's complement every stage computes mod 2^14, and the
combs take differences mod 2^14 again. Because the final value lies inside the 14-bit range,
the wrap-around result is exact, and no stage needs more bits or any truncation. The state
(three integrators and three comb delays) is cleared at the line start, so
c[i] = sum over k = 0 to 9 of g_k A[s - k] with A = 0 before the line.

7.4 Halfband
------------

The halfband has 7 taps and decimates by 2. Taps ±2 are zero, as in every halfband, the
centre tap is h0 = 1/2, and h1 + h3 = 1/4 gives a DC gain of 1. Its one free coefficient was
chosen by minimax over the passband [0, 0.25 pi] and the stopband [0.75 pi, pi] at the
halfband's input rate, which the halfband's symmetry makes one and the same error. The minimax
optimum is h1 = 0.29674 with an error of 1.425%. Quantized to 12 bits with 11 fractional bits
the taps are::

    h = (-96, 0, 608, 1024, 608, 0, -96) x 2^-11

with an error of 1.45% (-36.8 dB) in both bands. Coefficient rounding changes the frequency
response slightly and adds no noise, and the integer taps are the real coefficients scaled by
2^11 (same article, section "Arithmétique à précision limitée", subsection "Arrondi des
coefficients"). The worst-case gain, the sum of the taps' magnitudes, is 2,432 / 2,048 =
1.1875.

Block m produces c[2m] and c[2m + 1], and its output is::

    acc  = -96 c[2m+1] + 608 c[2m-1] + 1024 c[2m-2] + 608 c[2m-3] - 96 c[2m-5]
    y[m] = (acc + 256) >> 9       (arithmetic shift)

with c[i] = 0 for i < 0. The shift by 9 drops 9 of acc's 11 fractional bits and keeps 2, and
the added 256 makes it the single round-half-up of the chain. The sum acc reaches at most
4,096 x 2,432 = 9,961,472 in magnitude and needs 25 bits, and y reaches at most
4,096 x 1.1875 x 4 = 19,456, which fits 16 bits. A constant
c = 4,096 gives y = 16,384 once settled, 4,096 with 2 fractional bits. The halfband keeps
c[2m - 5] to c[2m + 1], seven 14-bit values per beam.

8 Configuration and lines
=========================

Configuration packets are checked with CRC-8 in the ``cmd_clk`` domain and crossed whole, as one
entry of a 4-entry asynchronous FIFO, so a packet lands completely or not at all. The sequencer
takes the entries at the south end and issues one register write per cycle into the pending
banks. A line command copies the pending bank into the armed bank in the tiles that its tile
mask selects, every other tile keeps its armed bank, and the line start copies the armed bank
into the active bank in every tile. A running line therefore uses one parameter set from its
first block to its last, and the next line's parameters can be written while it runs. The armed
flag is one for all tiles, and a line command sets it whatever its mask, so a line always starts
in every tile at once. The mask travels up the spine on the write bits in the cycle of the arm
pulse. At each tile one gate passes the pulse only with the tile's bit, and another keeps that
bit from being taken as a register write (section 9.5). The armed banks reset to 0, below the
legal delay range, so a tile that no line command has selected since the core reset gives
unspecified samples (Parrot-RBF Interface datasheet, section 8.3). From seeing ``elem_line``
until the tiles have copied the armed bank into the active bank, 10 cycles after ``seq_start``,
the sequencer takes no FIFO entry, and all timing starts at the south end, so every row starts
the same line with one complete parameter set. The packet format, the drop rules and the
register map are given in the Parrot-RBF Interface datasheet, sections 6 to 8.

The FIFO's read side at the north end and the sequencer at the south end lie about 390 um
apart, and a one-cycle path from the read multiplexer to the take logic missed setup on the
top's global routes. The entry stage (``rbf_entry_stage``) therefore registers the FIFO's head
entry between them, and the sequencer sees an entry one cycle after the read side shows
it. The sequencer's take is registered and reaches the FIFO and the stage in the cycle after
the take. The FIFO still shows the taken entry in that cycle and moves to the next one at its
end, and the stage does not load it, so the taken entry is visible in the take's own cycle and
the next one, in which the sequencer holds off, and the stage is empty in the cycle after. The
following entry is visible from the third cycle after the take at the earliest. No entry is
taken twice, and none is skipped, because the FIFO moves on only for a take. The stage holds a
copy of the head entry and no entry of its own, so the FIFO still holds 4 packets.

A line command arms a mark only if the sequencer took it two cycles or more before it sees the
mark, because the mark also needs the armed flag of the cycle before. A second line command
while a line is armed counts for the mark if the sequencer took it one cycle or more before.
The flag is already set, and the command's arm pulse reaches the tiles by frame cycle 39 of the
announcing frame, long before they copy the armed banks at the end of frame cycle 60. The marked
line then runs the second command's parameters in every tile of its mask, and the mark clears
the flag, so the next mark is not armed. The command side pushes a packet 8 ns after it samples
the CRC word, the write pointer takes two ``core_clk`` edges to cross and the entry stage one
more, so the sequencer takes an entry in the third core cycle after the push at the earliest. A
line command whose CRC word is sampled 8 ns + 4 x 833.3 ps = 11.33 ns or less before the element
pins sample the marked beat therefore never arms that mark, 1.3 ns beyond the datasheet's 10 ns.
A second line command sampled 8 ns + 3 x 833.3 ps = 10.5 ns or less before the beat never gives
the marked line its parameters, 0.5 ns beyond. With the FIFO otherwise empty, the crossing takes
at most one more cycle, and an earlier write still being issued holds the take for at most two,
so a line command whose CRC word is sampled 8 ns + 7 x 833.3 ps = 13.83 ns or more before the
beat arms it, inside the datasheet's 20 ns.

The FIFO fills only while the sequencer holds its takes for a line start. Outside a hold the
sequencer takes an entry in the third or fourth core cycle after its push, and the next packet
comes 12 ns later at the earliest, so entries do not pile up. A hold lasts 8w + 19 cycles from
the cycle in which the sequencer sees the mark (Parrot-RBF Interface datasheet, section 8.3), at
most 75 cycles (62.5 ns) for w = 7. An entry waits if its take would fall in that first cycle or
later. The earliest entry that waits therefore has its CRC word sampled 8 ns + 3 x 833.3 ps
before that cycle starts, or up to 833.3 ps earlier when the write pointer's crossing takes its
full bound (section 10.3). The sequencer takes it in the first cycle after the hold, and the
read pointer moves at the end of the next cycle, 77 cycles after the mark. A packet finds the
entry free only if the command side samples its CRC word after the read pointer has crossed,
which takes up to another 833.3 ps. A packet checked 2 x 833.3 ps + 4 ns = 5.7 ns or less after
the take therefore still finds the FIFO full, and one checked 6.5 ns or more after it finds the
entry free (5.8 and 6.6 ns at 888.8 ps). The waiting entry and the next three packets fill the
FIFO, so the fourth packet after the waiting entry is the first that can be dropped. With CRC
words sampled N apart it is kept when 4N exceeds 8 ns + 3 x 833.3 ps + 77 x 833.3 ps +
2 x 833.3 ps = 76.3 ns, that is N > 19.1 ns. At 888.8 ps, where the crossings keep their bound
of 833.3 ps, 4N must exceed 8 ns + 80 x 888.8 ps + 1.67 ns = 80.8 ns, and N > 20.2 ns. CRC words
are sampled on ``cmd_clk`` edges 4 ns apart, so the datasheet gives 20 ns, and 24 ns at
888.8 ps. Once the hold ends, the sequencer takes an entry every three cycles, or every five
behind a write of four words, and the FIFO empties long before the next packet comes.

Lines that start back to back drain the FIFO far more slowly. The sequencer can take the next
line command in the first cycle after a hold, and a mark seen two cycles later or after starts
the next line. Marks are seen on patch-0 beats only, so when the next mark falls on the tick
three after the line's first block boundary, only 5 cycles lie between the two holds. The
sequencer takes one or two entries in them, while the 64 cycles of a block bring 2.7 packets at
20 ns, and the FIFO fills within a few lines. A mark at least two blocks (16 ticks) after the
last mark that started a line leaves at least 8 x (16 - 7) - 19 = 53 cycles between the holds.
The sequencer takes the four waiting entries in at most 20 of them and every later packet within
four cycles of its push, so each hold starts with at most one entry waiting, as above. The
datasheet therefore asks for marks that start lines at least two blocks apart as well
(Parrot-RBF Interface datasheet, section 6.4).

9 Floorplan
===========

9.1 Tile
--------

The tile outline follows from the cell estimate. At about 0.166 um² per cell on average (a mix
of flops and small gates in ASAP7), 26,000 cells take about 4,320 um². At 52% utilization the
core is about 8,300 um², and with an aspect of 1.2:1 (width across the spine to height along
it) the outline is about 100 um wide and 83 um high. The floorplan script derives the outline
again from the synthesized netlist's cell area, with every flop priced as its scan twin. With
eight beams the tile synthesizes to 21,839 cells at 833.3 ps (4,695.0 um² as scan flops, 21,585
and 4,672.6 um² at 888.8 ps). The die is rounded down to 0.432 um across and 2.16 um along the
spine, which gives 105.84 x 88.56 um (9,373 um², at most 9,400) and 52.4% for every cell area
from 4,658.1 to 4,697.0 um², so the netlist has 2.0 um² in hand. Rounded to the nearest step,
the 833.3 ps netlist would have taken 106.272 um across and 9,411 um². The count is below the 26,000 estimate with eight beams, so
eight beams are kept and this is the planned size.

Release 2.2 recovers the tile's area. The die only shrinks by a step when the scan netlist
falls below the area of the step's core at 52%: 4,658.1 um² for 86.40 um along the spine,
41.4 um² under release 2.1's 4,699.5 um². The scan netlist's area by cell class is listed
below (``make tile-area``, run 35).

=============================== ============= =============
Cell class                      Release 2.1   Release 2.2
                                (um²)         (um²)
=============================== ============= =============
flops, priced as scan twins     3,278.7       3,278.7
clock gates                     35.7          35.7
full adders and majority gates  385.6         374.5
XOR and XNOR                    88.7          45.0
inverters and buffers           154.2         131.1
AND and OR                      168.7         47.5
NAND and NOR                    70.7          160.0
AO, OA, AOI and OAI             517.2         413.3
total, with ties                4,699.5       4,485.9
=============================== ============= =============

The flops take 70% and are fixed by the RTL: all 8,995 registers are real, and the clock gates
already leave almost no flop with an enable multiplexer. Timing slack buys little. The
synthesized area is 4,043.7 um² at 833.3 ps and 4,040.2 um² at 900 ps, because the only
structures built for speed, the delay evaluator's products and sums and the parameter banks'
accumulators, stay so up to about 1,000 ps, and their paths keep only about 36 ps at sign-off.
The synthesizer's area goal and highest effort gave 24.8 um² together, short of the step, and
resizing on the global routes for power found nothing to take. The recoverable part is in the
cell choice. The platform bars the fractional sizes of the logic cells, which are a third to a
half smaller than the x1 cells (NAND3xp33 0.073 um² against 0.160 um² for NAND3x1), so the
gates came out larger than their loads need. The tile's synthesis now takes them, the
fractional inverters and the delay cells still barred, and the layout's repairs choose from the
platform's cells as before. The scan netlist is 4,485.9 um², and the die follows at 52% and
1.2:1 on the steps: 103.68 x 86.40 um (8,958 um²), core 101.52 x 84.24 um, 52.45%. No RTL
changes. The next steps would need 4,466.1 um² across or 4,428.1 um² along the spine. The
largest further lever, a plain shift register for the element history's 2,048 flops without
scan, would break section 10.4's scan rule and is not taken.

Release 2.3 copies C into the active bank with the rest of the parameter set, which adds 128
flops to the tile. Its scan netlist is 4,526.2 um², and the die follows at 52% and 1.2:1 on
the steps: 104.112 x 86.40 um (8,995 um²), core 101.952 x 84.24 um, 52.70% (run 44).

The tile's own floorplan follows its data. The port registers lie along the edge that faces
the spine, with the ``rd_data`` pins lined up with the SRAM pins. The delay evaluator and the
window registers lie behind them, the extractor at the centre, the accumulators next to it,
and the CIC, the halfband and the parameter banks on the far side. All pins, the clock
included, are on the spine-facing edge (east on the master). The east column places the same
tile mirrored (MY).

9.2 Top
-------

The top has two columns of four tiles, the west column in R0 and the east column in MY, with
channels of at most 12 um between tiles. The spine runs between the columns. In each row it
holds the west SRAM pair (R0, pins facing west), a centre channel for the clock trunk and the
north-south buses, the east SRAM pair (MY, pins facing east), and a feeder strip between each
pair and its tile. A macro is 8.36 um wide and 33.6 um high with all its pins on M4 along one
long edge, so the two macros of a pair are stacked along the spine (67.2 um in a row) with their
pins towards the tile. The south end of the spine holds the element input stage and the
sequencer, beside the clock pin. The north end holds the command receiver, the packet FIFO and
the output stage. The entry stage belongs to neither end. Placement puts its data registers
about a third of the way up the spine and its valid register and clock gate beside the
sequencer. Section 15 gives the path that needs care at 833.3 ps.

The floorplan script derives the die from the tile's abstract, the macros and four widths:
the feeder strip, the centre channel, the row channel and the margin. Every width is a whole
number of die steps (0.432 um across, 2.16 um along the spine), so the mirrored column keeps
its rails and pin tracks. Release 2.1 used strips of 13.5 um, a 6 um centre channel, row
channels of 10.8 um and margins of 2.16 um, which gave a die of 266.1 x 391.0 um
(104,039 um²). Release 2.2 sets each width from what its region holds in release 2.1's routed
top (run 33, ``flow/top/regions.tcl``), listed below. Cell areas leave out fill and decap.

================ ======== ========== ========== ======= ==================================================
Region           Width    Free area  Cells      Density Contents
                 (um)     (um²)      (um²)
================ ======== ========== ========== ======= ==================================================
feeder strip,    13.5     5,220      1,708      0.33    four feeders, the SRAM pairs' launch and capture
west column                                             registers, facing clock leaves, 614 repeaters,
                                                        411 hold buffers, four spare groups
centre channel   6.4      2,471      554        0.22    clock trunk and taps, north-south buses, row hops,
                                                        803 repeaters, 417 hold buffers
row channels,    10.8     6,858      52         0.01    78 row hop registers near the spine, 30 repeaters,
all six                                                 600 taps, no spare group
margin           2.16     2,820      0          0       south and north pins on M5
================ ======== ========== ========== ======= ==================================================

The plan for release 2.2 follows from these figures.

* **Feeder strip, 12.15 um.** A patch's strip holds 427 um² of cells over the tile's height of
  88.56 um. At the placement density of 0.60 they need 8.0 um, and the keep-outs at the tile
  and at the SRAM pair (1.08 um each) add 2.16 um, which gives 10.2 um. Every tile net and all
  128 read-data bits cross the strip, on M4 and M5 for the most part. At 12.15 um the strip
  keeps 1.9 um over that need for the hold buffers and repeaters that a narrower spine moves
  into it, and its cells fill 0.48 of the room between the keep-outs. At 10.8 um only 0.6 um
  would be left.
* **Centre channel, 6.0 um.** It carries the trunk on M7, the H-tree's buffers, the row taps
  and the local roots, and the buses from the sequencer and the entry stage. Release 2.1's
  global route overflowed in it, at the north end of the sequencer fence's arm in row 0, so it
  is not narrowed. The spine's rounding to the die step goes to it, which makes it 6.07 um
  (6.39 um in release 2.1).
* **Row channel, 4.32 um.** No spare group and no power shape needs it: the tiles' supply
  pins are joined on M7 over the tiles, and the M8 and M9 mesh and the bump sites lie over the
  whole die. Two steps of 2.16 um hold the two tiles' keep-outs and eight rows between them
  for taps and the few row hop registers that settle there. The rest of those registers, and
  the command side's fence between rows 2 and 3, take the gap between two rows' SRAM pairs
  (23.9 um high at this row pitch, from strip to strip). The row pitch falls from 99.36 to
  92.88 um.
* **Margin, 2.16 um.** One step on both axes, which holds the pins on M5. It is unchanged.

With release 2.1's tile these widths give a spine of 47.09 um and a die of
263.088 x 371.520 um (97,743 um²). A smaller tile (section 9.1) takes the die lower still: a
tile step of 2.16 um in height takes 8.64 um off the die's height, and a step of 0.432 um in
width 0.864 um off its width. With release 2.2's tile of 103.68 x 86.40 um the die is
258.768 x 362.880 um (93,902 um²), and with release 2.3's tile of 104.112 x 86.40 um it is
259.632 x 362.880 um (94,215 um²).

A lower tile also lowers its SRAM pair, and with it the sequencer fence under the bottom pairs,
which is H / 2 - 35.6 um high for a tile of height H, 7.6 um for release 2.2's tile. Between
the strips that box held too few cells, and the sequencer's cells climbed the fence's arm up
the centre channel, where the global route overflowed by 53 tracks (run 36). The fence
therefore spans the spine under the bottom pairs, from tile to tile, and the bottom row's strips
start above their pairs. That box is 358 um², 43% full, and the fence has no arm, so the
centre channel of row 0 is left to the buses that run north. At the north end the command
side's fence holds the gap between the SRAM pairs of rows 2 and 3, and the top row's hop
registers, which face tiles 6 and 7, join it, so that they stay beside their tiles' pins and
on a short leaf of their facing tree (run 37). The shorter trunk between rows and the narrower
strips change four figures that the layout must hold, and the review in the design review,
section 9, works each one through:

* the clock's insertion falls by the trunk's shorter runs, while the neighbours stay at
  595 ps at SS, so the element and sample bus registers must still be clocked at their target
  (563 ps at SS) for the port budgets and hold at the buses;
* the port-register spread across each tile edge (at most 20 ps at every corner) depends on
  the facing trees, which the narrower strips crowd;
* the hold buffers (at most 1,822) move with the shorter wires between the spine and the tiles;
* the static drop in the spine's hot column (about 35 mW a row), with the bump sites and the
  M9 straps derived again for the new outline.

The pins are placed by edge as listed below.

================================= ==========================================================
Edge                              Pins
================================= ==========================================================
south                             ``elem_*``, ``core_clk`` (centre), ``core_rst_n``
north                             ``smp_*``, ``cmd_*``, ``cmd_clk``, ``cmd_rst_n``
tile, spine-facing edge           every tile pin
================================= ==========================================================

The routing and power layers of both levels are listed below.

========== ============ =======================================================================
Level      Routing      Power
========== ============ =======================================================================
rbf_tile   M1 to M6     M1 and M2 rails, M5 and M6 straps, power pins on M6
rbf_top    M1 to M7     M5 straps over the SRAMs (pins on M4), M7 to the tiles' M6, M8 and M9
                        mesh, fed at bump sites on M9
========== ============ =======================================================================

9.3 Cell counts
---------------

The requirements estimate 26,000 cells per tile, 16,000 at the top and about 225,000 in all,
macros aside. The locked limits plan twice the estimates (52,000 and 32,000) as the basis of the
size check's bar, because synthesis settings alone move a count by half. The measured counts are
listed below (run 09).

=============== =========== ============ ==================== =============================
Level           Estimate    Synthesized  Placed and routed    Routed, in all
=============== =========== ============ ==================== =============================
rbf_tile        26,000      21,368       24,262               8 x 24,262
rbf_top         16,000      14,420       21,285               21,285
block           225,000     \-           \-                   215,381
=============== =========== ============ ==================== =============================

Routed counts leave out taps, end caps, fill and the macros. The tile grows by 13% from
synthesis, mostly in its clock tree, hold buffers and repeaters. The top grows by about half,
and lies 33% over its estimate, for three reasons. Hold buffers take 3,462 cells, about
2,700 of them on the 465 ``cmd_clk`` flops, because the command clock's 100 ps of uncertainty
holds every hop of their scan chain and every path between them. Repeaters on the spine's long
nets take 2,133, the one-cycle hops between rows and the buses along the spine. The clock tree
takes 1,034. The top's chains are ordered by clock leaf after the tree, as the tile's are, and
no buffer is left without a load; together these took 2,600 cells out of run 07's top.

Release 1.4 cuts the top's hold buffers at their causes. Release 1.3's top held 3,644 hold
buffers among 22,393 cells (run 21), and the first build of release 1.4 on the same flow 3,255
among 21,597 (run 22, commit d24d169). Counts here leave out taps, end caps, the macros and the
tiles. In run 22 the ``cmd_clk`` paths took 2,494 of the hold buffers. The command clock's
100 ps of uncertainty holds every path between its flops at FF in both modes, and an LVT delay
cell gives 24 ps there, so most scan hops on that clock took three or four cells. The measures
are listed below in the order in which the trial builds of run 23 added them, each with the
hold buffers of its build.

========================================================================= ============
Build                                                                     Hold buffers
========================================================================= ============
run 22, release 1.3's flow                                                3,255
delay cells HB1xp67 to HB3xp67 of the SRAM flavour, not LVT               2,506
HB3xp67 of the SRAM flavour alone                                         2,332
the 465 ``cmd_clk`` scan flops of the SRAM flavour                        1,994
repair behind the tree leaves misses up to 20 ps, 5 ps on extracted wires 1,742
the same with 7 ps on extracted wires                                     1,825
repair behind the tree leaves misses up to 40 ps, 7 ps on extracted wires 1,795
two shared delay cells at the output of 90 ``cmd_clk`` flops              1,568
the repair on extracted wires routed from M2, at 9 ps (run 25)            1,631
========================================================================= ============

The SRAM flavour is the kit's highest threshold. Its HB3xp67 delays 40 ps at FF, against 24 ps
for the LVT cell of the same size, and it is the only delay cell that the repair takes. With
HB1xp67 and HB2xp67 of that flavour freed as well the repair used more cells, and HB4xp67 stays
barred, because the router reached its input pin only with a spacing marker on M1 inside the
cell. The 465 ``cmd_clk`` flops are swapped to scan flops of the SRAM flavour after scan
insertion. Their clock to output is 15 ps slower at FF, about a third of a delay cell on every
path that they launch, and the 4 ns cycle leaves room for it at SS. The repair behind the clock
tree reads skew and wires from the placement, and chains that it completed there kept 20 to
50 ps of hold slack on the routes, so it leaves misses under 40 ps to the repairs on the global
and extracted routes. Where every endpoint within three gates of a ``cmd_clk`` flop's output is
a ``cmd_clk`` register, and one of them is functional, two delay cells go at that output and
serve every load, which covers the 64 ps that a scan hop between these flops needs at FF. That
applies to 90 flops (180 cells). The repair on extracted wires aims 9 ps in place of 5 ps,
because sign-off read the top's hold up to 2.2 ps below the flow's (runs 21 and 23), and it
routes the nets that it changes from M2, as the detailed route does (run 24).

The hold buffers of run 22 and of release 1.4 (run 25) are listed below three
times, by the clock that captures them and the path that they delay, by mode and by cell, and
each of the three adds up to the total. A chain that serves a scan hop and a functional path
counts as a path between registers, and a port path starts or ends at a port.

=================================== ====== ======
Hold buffers                        Run 22 Run 25
=================================== ====== ======
``cmd_clk``, scan hops              1,644  719
``cmd_clk``, between registers      745    323
``cmd_clk``, port paths             105    67
``core_clk``, scan hops             267    240
``core_clk``, between registers     254    211
``core_clk``, port paths            205    68
output ports and the crossing       35     3
shift mode alone                    1,924  971
``func`` mode alone                 1,241  418
both modes                          90     242
LVT delay cells, HB1xp67 to HB3xp67 3,235  \-
HB3xp67 of the SRAM flavour         \-     1,612
buffers, BUFx2 and BUFx4            20     19
total                               3,255  1,631
=================================== ====== ======

Release 1.4's top has 20,144 cells, about a quarter over the estimate, with 1,631 hold
buffers against run 21's 3,644. Its sign-off reads hold +8.0 ps at FF and setup +66.2 ps at SS
at 888.8 ps, and the flat timing a ``core_clk`` insertion of 585.4 ps from the pin at SS (run
25). The SRAM flavour serves these delay cells and flops alone. The requirements bound only the
SLVT share, and the Vt count of the routed top (``make vt-mix-routed-top``) fails on any other
cell of that flavour, as it does on a copy with one such inverter (``make
vt-mix-routed-bad``). The SRAM flavour is slow at SS: the one delay cell on the path from the
FIFO's read pointer to the entry stage takes 290 ps there, and at a 833.3 ps period that path
misses setup by 1.5 ps (runs 25 and 26). Section 15 keeps such cells off paths without setup
margin.

Release 2.0's top, laid out at 833.3 ps, has 20,061 cells with 1,622 hold buffers, all of them
SRAM-flavour HB3xp67 cells but for 4 buffers, and 1,729 delay cells in all with the element
bus's input cells. Its sign-off reads hold +7.9 ps at FF and setup +56.7 ps at SS at 833.3 ps,
and the flat timing an insertion of 580.9 ps from the pin at SS (run 28).

9.4 Spare cells
---------------

Both levels carry groups of spare cells, so that a late change of the logic costs metal masks
only. A group takes its functions from the synthesized netlists' own mix. Leaving out flops,
clock gates and ties, the two netlists hold 6,689 inverters and buffers, 2,944 AND and OR
gates of two to five inputs, about 5,780 AND-OR and OR-AND gates, 1,200 NAND, NOR, AOI and OAI
gates, 371 XOR and XNOR gates and 2,035 full adders and majority gates. The group below keeps
the simplest member of each family in a small drive of the low Vt, which every path of the
netlists already uses, so the SLVT share does not grow. The kit has no 2:1 multiplexer, and
the AO22 serves as one with an inverter. A full adder or a wide AND-OR gate is built from
several cells of a group.

=============== ===== =================================== ==========
Cell            Count Serves                              Width (um)
=============== ===== =================================== ==========
INVx1           2     polarity, with any gate             0.162
BUFx2           2     a repeater on a longer net          0.270
NAND2x1         2     NAND, NOR, AOI and OAI logic        0.324
NOR2x1          2     NAND, NOR, AOI and OAI logic        0.324
AND2x2          2     AND and OR gates, cascaded          0.324
OR2x2           2     AND and OR gates, cascaded          0.324
AO21x1          2     AND-OR logic, enables and holds     0.324
AOI21x1         1     AND-OR-invert logic                 0.432
OAI21x1         1     OR-AND-invert logic                 0.432
AO22x1          1     a 2:1 multiplexer with an inverter  0.486
XOR2x1          1     adders, parity and CRC bits         0.648
XNOR2x1         1     adders, parity and CRC bits         0.648
DFFHQNx1        1     a register stage                    1.080
TIELOx1         3     the group's inputs                  0.162
=============== ===== =================================== ==========

A group has 20 cells and three tie cells, 8.3 um of row (2.25 um²), drawn in rows of at most
3.24 um. Its 42 data inputs are tied low, at most 16 to a tie cell, which keeps each tie net
inside the constraints' fanout limit of 32, and its outputs are left open. The cells and tie
nets are kept from optimization, and every spare is fixed in place once the legalizer has
placed it. The spares are placed after global placement, so the floorplan's 52% from the
synthesized area (section 9.1) and the die do not change.

The group's flop is on the clock tree (``core_clk``, and ``cmd_clk`` in the group at the
command receiver), and its D input is tied. A flop with a tied clock pin is a register that
the timer counts as unclocked, which the placement guards and the sign-off's constraint check
refuse. On the tree it is timed like any other register, and a change that uses it needs no
new clock wiring. It adds one sink per group, 12 to a tile's 9,135 and 18 to the top's
clock trees. The spare flops hold no function state and are on no scan chain.

The tile has a grid of 4 by 3 groups, each centred on a point of a 25.92 by 28.8 um grid over
the 103.68 by 86.4 um core. The grid is symmetric about the tile's vertical centre line, so the
mirrored copy in the east column has the same grid. No point of the core is more than
(12.96² + 14.4²)^½ = 19.4 um from a group's centre. The 12 groups take 276 cells and 26.9 um²
(0.58% of the synthesized cell area).

The top's 18 groups stand where the data flow would need new gates. There is one group in each
feeder strip at its tile's ``seq_arm`` and ``cfg_write`` pins, on both sides of the spine in
every row (8). Two groups stand on each side under the bottom SRAM pairs, beside the sequencer
and the element input stage, clear of the centre channel (4). One stands at the command
receiver and one at the packet FIFO (2), and one at each output merge stage (4). No group
stands in row 0's centre channel, where the buses from the south end turn north and the global
route is fullest. The 18 groups take 414 cells and 40.4 um². In release 1.4 every spare of both
levels is free, because the tile mask is part of the RTL (section 9.5).

9.5 Tile mask
-------------

A line command arms only the tiles in its mask (interface datasheet, section 8.1). The
sequencer's write bits carry the mask in the cycle of the arm pulse and travel up the spine with
it, one register per row, so the mask needs no register of its own. At each tile the top
combines the row's arm and write bits before the tile's pins, as listed below for tile t.

=========================== ===================================================================
Signal                      Logic
=========================== ===================================================================
sequencer write bit i       ``entry_mask[i]`` while a write entry is issued, bit i of the mask
                            while a line command is taken, 0 otherwise
tile t's ``seq_arm``        the row's arm AND tile t's write bit
tile t's ``cfg_write``      tile t's write bit AND NOT the row's arm
=========================== ===================================================================

A line command is taken only while no write entry is issued, so the two sources of a write bit
never meet. The second gate keeps a mask bit that rides with the arm pulse from being taken as a
register write. The gates are part of the top's RTL and are placed, sized and timed with the
rest of its logic. They are the only logic between the spine's registers and a tile's pins
(section 13.1).

Release 1.3 added the tile mask to a routed top as a metal-only ECO on the spares of section
9.4, with the RTL change kept as a patch. It used 32 spares (an AO21 on each write bit in the
sequencer, an AND2 at each tile's ``seq_arm`` and ``cfg_write`` pins and an inverter of the arm
before each write pin's AND2) and routed at most 129 nets again: 32 output nets, the 33 nets
that their inputs join and at most two tie nets per gate (run 19). From release 1.4 the mask is
in the RTL and the base layout, and every spare is free. The ECO stage and the patch stay in
release 1.3's commit.

10 Clocking
===========

10.1 Core clock tree
--------------------

``core_clk`` enters at the south centre. A trunk of placed buffers runs up the spine's centre
channel to the spine's midpoint, between rows 1 and 2, and splits there into two equal
branches, each of which splits again into two equal branches to the row taps. This vertical
H-tree gives every row tap the same delay. A single trunk with one tap per row would cost about
45 ps per row on M7 at SS, so row 3 would be 135 ps later than row 0, beyond the skew limit.

Each row tap feeds the clock pins of both tiles, a facing tree and a local tree. The facing tree
clocks every spine register that faces one of the row's two tiles across its pins (the SRAM read
registers, the row's parameter registers and the merge stage's registers) and the row's SRAM clock
pins (``rclk`` and ``wclk`` of four macros), wherever those registers are placed. The local tree
clocks the rest of the row's feeders and spine registers. The facing tree is matched to the
mean arrival of the tiles' own port registers, which the tile's views stage gives as a table of
the tile clock pin's slew. Whole delay stages of about 15 ps go in ahead of the facing root or
ahead of the tile feeds, the facing root and each tile feed are then sized to the master that
leaves the least gap, and every leaf buffer of the facing tree is sized to the tree's mean. The
match is made on placement estimates behind the tree and again on the global routes. The local
trees are delayed in whole stages to the level of their facing tree. The element input stage and
the output stage have branches of their own, delayed to the port registers' target of section
13.2. The trunk is aimed 27 ps short of the tile pins' target of 400 ps at SS, which is what the
routes add to it. The insertion budget is listed below.

============================================ ==========
Part                                         Budget
============================================ ==========
clock pin to a tile's clock pin              350 ps
inside the tile                              200 ps
margin                                       45 ps
total, the specification's insertion limit   595 ps
============================================ ==========

The skew over every flop and SRAM clock pin of both levels stays within 100 ps, split into
40 ps inside a tile and 60 ps between rows, tiles and the spine. A tile's port registers and
the spine registers facing them stay within 20 ps of each other at every corner, so the about
1,500 boundary bits need few hold buffers, and those that remain are counted in the top's size.

These limits are absolute and stay as they are at 833.3 ps. The 595 ps cap is now 71% of the
period and the 100 ps skew 12% of it. Launch and capture share the tree up to their last common
buffer, so the insertion itself costs a path between registers nothing. The shorter period feels
the skew and the 5% OCV on the unshared part of the clock path, which section 13.1 counts, and
at the ports the neighbours' insertion, which section 13.2 counts through d. The tree is built as in
release 1.4, but both levels are laid out again at the grade, so its figures are the grade's
own builds' (section 15.3). The port-register rule follows the period, 41.7 ps at 833.3 ps.

The front-end and link blocks are balanced to 595 ps of insertion at SS, and the chip's
tree reaches their clock pins at the same time as this block's ``core_clk`` pin. The
specification gives no insertion for them at FF and TT. There the 595 ps is scaled by the
ratio of this block's latest sink at that corner to its latest sink at SS, both counted from
the ``core_clk`` pin in the flat timing of run 11, and rounded to 0.1 ps. The constraints take
the neighbours' launch and capture on the element bus and the sample bus at these insertions
(section 13.2). The figures are listed below.

====== ==================== ============ =====================
Corner Latest sink, run 11  Ratio to SS  Neighbours' insertion
====== ==================== ============ =====================
SS     588.5 ps             1            595.0 ps
FF     369.2 ps             0.6274       373.3 ps
TT     444.5 ps             0.7553       449.4 ps
====== ==================== ============ =====================

10.2 SRAM inputs
----------------

Every SRAM input (addresses, enables, write data and mask, 144 pins per macro and 2,304 in all)
is launched by a falling-edge flop next to the macro. The launch is half a period (416.7 ps)
before the macro's rising edge. Against the macro's 50 ps hold this leaves 416.7 - 50 = 367 ps
with no delay cell. For setup it leaves 416.7 - 25 = 392 ps after the uncertainty, less the skew
between the flop and the macro's clock pin, for the flop's clock to output, the short wire and
the 50 ps setup. Run 26 timed these paths at 833.3 ps without a miss. A rising-edge launch would
need about five hold buffers on each of the 2,304 pins. The read data (218 ps after ``rclk`` in
the macro's model, 240 ps with the constraints' 10% derate of the macro) is captured by a
rising-edge register in the spine one cycle later, which leaves 833.3 - 25 - 240 = 568 ps for
the wire and the setup. The read address and enable reach these flops from the tile's
rising-edge output register, so that path also has half a period (section 13.3). The macro
figures come from a typical-only abstract model and are estimates.

10.3 Command clock and crossings
--------------------------------

``cmd_clk`` enters at the north edge and clocks only the command receiver and the write side of
the packet FIFO. The only signals that cross between the clocks are the FIFO's Gray pointers,
each through a two-flop synchronizer (``rbf_sync``), the FIFO's entry data, which is stable
while its pointer crosses and is loaded into the entry stage only while the synchronized pointer
shows it, and the resets of each domain into the other. Every crossing is bounded in the
constraints by a maximum delay of one ``core_clk`` period (833.3 ps), with no hold check.

Section 10.5 gives the synchronizers, their placement and their MTBF.

The command clock's 100 ps of uncertainty applies to hold as well as to setup, in every mode.
Every path between two ``cmd_clk`` flops therefore needs delay at FF, and a scan hop 64 ps with
the flops of the SRAM flavour. The top gives it with the delay cells and the shared cells at
the flops' outputs of section 9.3.

10.4 Scan and clock gating
--------------------------

Every flop except the reset synchronizers' is a scan flop, because ASAP7 scan flops have no
asynchronous reset. There are 20 chains: two per tile, three on ``core_clk`` at the top and one
on ``cmd_clk``, each on one clock. The chains are stitched by location after the first
placement, with the falling-edge flops at the head of their chains. In shift mode both clocks
run at 5.0 ns with ``scan_en`` = 1 and ``test_mode`` = 1, and ``test_mode`` replaces each reset
synchronizer's output with its raw pin. ``scan_en`` changes only in the capture mode of the top's
constraints, in which both clocks run at 5.0 ns, ``test_mode`` = 1 and ``scan_en`` is free, so
that its paths to every SE pin, to the test enable of every clock gate and to the tiles'
``scan_en`` pins are timed (section 15.2). The falling-edge SRAM launch flops have only 708.3 ps of the
pin's cycle (section 15.2), so at the top their SE pins take a branch of their own from the
pin's buffer, a trunk, four branch buffers and 32 leaf buffers, each leaf in one feeder strip.
The tile's own ``func`` mode leaves ``scan_en`` free, and its timing views carry the pin's setup
and hold.

Clock gates (``rbf_clock_gate`` around ``ICGx1_ASAP7_75t_L``) serve the feeder buffers, whose
bits are written once every 32 cycles, the parameter banks, the per-beam filter state where
it is idle, and the columns of the element history (section 6), each written once in eight
cycles. Every gate's test enable is ``scan_en``, at the top and
in the tiles, so the gates are open while the chains shift and ``test_mode`` does nothing but
bypass the reset synchronizers. In the tile every gate's enable includes the synchronized
reset, so the gated flops take their reset. The top's gates serve flops that hold data and
take no reset (the feeder buffers, the packet FIFO's entries, the entry stage's data and the
sequencer's entry fields), and their enables leave the reset out. A gate at the top whose flops
take a reset must include it in its enable.

Two checks hold these rules on the RTL of both levels. The gate-reset proof (``make
gate-reset``) sorts every clock gate by the flops that it clocks and requires every gate of the
tile, and every gate of the top whose flops take the reset, to be open while its clock's reset
is held for the minimum length of section 11. Its verdict on the top's data gates rests on a
three-valued run of that reset, not on a two-valued proof. It must fail on a tile copy whose
history gates leave the reset out and on a top copy whose sequencer entry fields and FIFO
entries take a reset that their gates leave out (``make gate-reset-bad``). The four-state
reset simulation (``make reset-xcheck``) releases both resets, sends one line command of tile
mask 0 with no register written before it and marks a line, so every tile runs on its armed
bank as the reset left it. No control output may be unknown after reset. The simulation must
fail in every checked cycle on a copy whose armed-bank gates leave the reset out (``make
reset-mutant``), a mutant that the testbench cannot see (design review, TM-4).

10.5 Synchronizers
------------------

The block has ten synchronizer bits, listed below. Each is a chain of flops of one clock, and
the first stage takes a signal of the other clock or an asynchronous reset pin. The pointer
synchronizers and the FIFO's reset crossings are ``rbf_sync`` instances of scan flops
(``SDFHx1_ASAP7_75t_L``). The reset synchronizers (``rbf_reset_sync``) release the pins
``core_rst_n`` and ``cmd_rst_n`` and are built of ``DFFASRHQNx1_ASAP7_75t_L``, whose D is tied
high. Both flops have only an inverted output, so one inverter stands between two stages.

=========================================== ========== ==== ===================================
Instance                                    Clock      Bits Data rate at most
=========================================== ========== ==== ===================================
``u_packet_fifo.u_write_pointer_sync``      core_clk   3    41.67, 20.83, 20.83 MHz
``u_packet_fifo.u_write_reset_sync``        core_clk   1    50 MHz
``u_core_reset_sync``                       core_clk   1    25 MHz
``u_packet_fifo.u_read_pointer_sync``       cmd_clk    3    41.67, 20.83, 20.83 MHz
``u_packet_fifo.u_read_reset_sync``         cmd_clk    1    50 MHz
``u_cmd_reset_sync``                        cmd_clk    1    25 MHz
=========================================== ========== ==== ===================================

The FIFO takes at most one packet per three ``cmd_clk`` cycles (83.3 MHz), and its 3-bit Gray
pointers step through 000, 001, 011, 010, 110, 111, 101 and 100, so bit 0 changes on four
transfers of eight and bits 1 and 2 on two. The read pointer cannot run ahead of the write
pointer, so both have the same rates. A reset is held low for at least 20 ns and, once released, stays
high for at least 20 ns (section 11), so the rates of the reset crossings are bounded by one
reset per 40 ns. An ``rbf_sync`` reset crossing sees both
edges of the other side's reset, an ``rbf_reset_sync`` only the release.

**Metastability figures.** The kit gives no metastability data, so tau and the window T_w were
measured in the kit's SS transistor models at 0.63 V and 100 C on the kit's extracted netlists
of the flops (run 30). An input edge was moved against the clock edge around the point where
the flop stops capturing, the delay was recorded over offsets from 1e-19 to 1e-11 s, and
t = t_0 - tau ln(delta) was fitted over the range where it is logarithmic. The scan flop was
measured at QN for both data edges. The reset flop's asynchronous event is the release of
``RESETN`` with D high. There, and for its rising D, QN falls after a fixed delay while the master
latch is still balanced, so the time at which the master latch's two nodes part by 80% of the
supply was fitted instead, on both sides of the balance point. The same method on the falling D
edge agrees with the QN figure within 0.2 ps. T_w is referred to the Liberty view's clock to
output, so that a resolution time measured as a setup slack pairs with it. The largest tau of a
flop's cases and sides counts, and the largest window, doubled because the flop goes metastable
on either side of the balance point. The figures are listed below, with the SLVT scan flop for
comparison.

==================================== ================ ======== ====================== =============
Flop and event                       tau              T_w      Fit range (delta)      Residual, rms
==================================== ================ ======== ====================== =============
``SDFHx1_ASAP7_75t_L``, D            11.9 ps          2.7 ps   2e-17 to 4.6e-14 s     0.47 ps
``DFFASRHQNx1_ASAP7_75t_L``, release 15.1 and 15.8 ps 18.3 ps  2e-17 to 1.0e-12 s     0.30 ps
``DFFASRHQNx1_ASAP7_75t_L``, D rise  15.0 and 15.3 ps 12.4 ps  1e-16 to 4.6e-13 s     0.46 ps
``SDFHx1_ASAP7_75t_SL``, D           10.0 ps          2.6 ps   2e-17 to 4.6e-14 s     0.45 ps
==================================== ================ ======== ====================== =============

Where two figures of tau are given, the first is from the side on which the flop captures and
the second from the other side. T_w and the fit range are the capturing side's.
The release's master latch parts 24 to 144 ps before its QN settles, so its window, referred to
the output, is not fixed. Referred to the clock edge, with any delay up to a whole clock to
output, it is at most 1.97 ns, which is the bound used below.

**Target.** The chip carries eight blocks, and their synchronizers together must have an MTBF of
at least 1,000 years, that is at most 114 failures in 10^9 device hours (FIT). A synchronizer
failure can corrupt a FIFO pointer and with it a line's parameters without any sign, so it must
stay a small share of the probe's failure budget. The figure is summed over every bit of the
table at its highest rate, MTBF = exp(t_r / tau) / (T_w f_clk f_data) for each, with t_r the
resolution time that the routed top leaves at SS.

**Placement and clocking.** The stages of each bit stand side by side in one row, with the
inverter between them, and are clocked from one leaf net of the clock tree, so their skew is
zero and the hold between them is met at FF without delay. The last stage stays where the
global placement put it, next to the logic that reads it, and the first stage is set beside it
on the side where the signal's source stood at that point. The flow finds the stages by query (every flop of an instance whose
name ends in ``_sync``, chained output to D), sets them in their row before the first
legalization and keeps them fixed, puts every later stage on the first stage's clock net once
the trees are built, and orders the scan chains so that a bit's stages follow each other. On
``core_clk`` the repairs leave the stages before the last, the inverter and the nets between
them alone, so no buffer or delay cell lies there. On ``cmd_clk`` the 100 ps hold uncertainty of
the specification needs about 100 ps of delay between any two flops at FF, so the hold repair
puts delay cells between the stages there (section 10.3). The 4.0 ns period leaves more than
3.3 ns to resolve all the same.

**Stage count.** With two stages side by side on one leaf, a ``core_clk`` bit keeps about
700 ps of resolution time at SS, against 567.2 ps in release 2.0, and a ``cmd_clk`` bit about
3.47 ns (run 31). With the figures above and the doubled windows, the MTBF of one block's bits is
listed below.

=========================== ========== ======== ======== ========== ===============
Bit                         t_r at SS  tau      2 T_w    Data rate  MTBF, one block
=========================== ========== ======== ======== ========== ===============
write pointer, bit 0        699.5 ps   11.9 ps  5.3 ps   41.67 MHz  3.3e12 years
FIFO write-side reset       704.7 ps   11.9 ps  5.3 ps   50 MHz     4.3e12 years
core reset                  711.0 ps   15.8 ps  36.7 ps  25 MHz     1.1e6 years
command reset               3,496 ps   15.8 ps  36.7 ps  25 MHz     2.3e83 years
=========================== ========== ======== ======== ========== ===============

Summed over the ten bits and the eight blocks, the chip's MTBF is 1.3e5 years, and the core
reset's synchronizer sets it with 40.9 ps of resolution time over its equal share of the
target. With the release's window at its bound of 1.97 ns, the chip keeps about 1,200 years. A
third stage would be needed on the pointers only above about 17 ps of tau, the case for which
the design review's GR-2 asked for it, so ``rbf_sync`` and ``rbf_reset_sync`` keep two stages,
and the RTL does not change.

**Check.** ``make synchronizers`` lists, on the routed top, every bit's stages with their
distance, their clock nets and drivers, the cells between them, the resolution time at SS, the
hold between the stages at FF and the MTBF, and sums the chip's MTBF. It fails on a buffer or
delay cell between ``core_clk`` stages, on anything but the inverter and hold delay cells
between ``cmd_clk`` stages, on stages on different clock nets, on a bit whose resolution time is
below its equal share of the target, on a chip MTBF under 1,000 years and on a hold miss between
stages. It runs in ``make signoff``.

10.6 Clock duty cycle
---------------------

The block requires ``core_clk`` at its pin to be high for 48 to 52% of the period at every
corner. The SRAM inputs of section 10.2 and the read pins of section 13.3 have half a period, and
either half of the cycle may then be 2% of the period short, 16.7 ps at 833.3 ps and 17.8 ps at
888.8 ps. A wider band takes the margin of the worst half-cycle path. In release 2.0's layout
(run 29) that path kept +52.9 ps at SS, from a falling-edge flop at a scan chain's head to the
SI pin of a sequencer register. 48 to 52% leaves it +36.3 ps, and 45 to 55% would leave 11 ps.
That SI pin is timed in the func mode, and by sign-off, although ``scan_en`` keeps it from
being captured there. The worst functional half-cycle path of the trial build (run 31) keeps
+101.1 ps with the term, from a launch flop to a macro's mask input, so the band leaves room for the tree that the chip puts ahead of
the pin.

The constraints of both levels give every path between opposite edges of ``core_clk`` in the
func mode an uncertainty of 25 + 16.7 = 41.7 ps for setup and 8 + 16.7 = 24.7 ps for hold, in
place of the clock's own 25 and 8 ps. The term is 2% of whatever period is timed, so the grade's
timing at 888.8 ps takes 17.8 ps. The shift mode, at 5.0 ns, leaves it out, because its paths
between opposite edges keep over 2 ns, so any duty cycle from 40 to 60% serves there. The top's
capture mode keeps it, 100 ps at 5.0 ns, because ``scan_en`` reaches the falling-edge flops in
half the cycle less its budget (section 15.2). The half-cycle budgets are listed below at
833.3 ps.

=========================================== ============ ============ ==============================
Path                                        Half period  Uncertainty  Left for the path
=========================================== ============ ============ ==============================
tile read pins to the SRAM launch flops     416.7 ps     41.7 ps      375.0 ps, 175 in the tile and
                                                                      200 in the spine
feeder registers to the launch flops        416.7 ps     41.7 ps      375.0 ps
launch flops to the macros                  416.7 ps     41.7 ps      375.0 ps, less the macro's
                                                                      50 ps setup
launch flops to the macros, hold            416.7 ps     24.7 ps      392.0 ps, less the 50 ps hold
=========================================== ============ ============ ==============================

The tile's constraints give ``rd_en``, ``rd_addr_0`` and ``rd_addr_1`` an output delay of half a
period, the spine side's 200 ps and the duty term, 416.7 + 200 + 16.7 = 633.3 ps against the
rising edge, so that the tile keeps them within 833.3 - 25 - 633.3 = 175 ps of its mean clock
arrival and a new tile cannot take the spine's share. The spine's 200 ps also covers the
spread between the tile's port registers and the falling-edge flops, 31 ps in the trial build. Release 2.0's tile used 136.7 ps of it
(run 29).


11 Resets
=========

Each reset is asserted asynchronously and released through its own two-flop synchronizer
(``rbf_reset_sync``), followed by one distribution register. All other flops reset
synchronously or not at all. The core reset is pipelined north with the row stages as
``seq_reset``. The read side of the packet FIFO sits at the north end and takes row 3's copy,
and so does the entry stage. Each side of the FIFO is cleared by its own reset or by the
other's, which crosses through a two-flop synchronizer (``rbf_sync``). The entry stage loads
only what the read side shows, so it is also empty from the cycle after a command reset
reaches the read side. In the first cycle of that reset the sequencer can still take the entry
that the stage shows, and that entry counts as taken.

Each reset must be held low for at least 20 ns, 25 ``core_clk`` cycles of 833.3 ps or 5
``cmd_clk`` cycles, and stay high for at least 20 ns after each release, which bounds the
rates of section 10.5. The longest chain that a reset must clear is the core reset into the command
side. The synchronizer asserts at once, and the distribution register and the four row stages
take 5 cycles (4.2 ns) to the FIFO's read side. Up to one ``cmd_clk`` period (4 ns) passes until
a ``cmd_clk`` edge samples it, a second edge passes it through the synchronizer, and a third
clears the FIFO's write side (8 ns more), 16.2 ns in all. The other chains are shorter. The core
reset reaches the last tile flops after the distribution register, four row stages and the
tile's port register, and the tile clears its pending, armed and active banks on three edges in
turn, so row 3's tiles finish on edge 9 (7.5 ns). The tile needs ``seq_reset`` high for at
least three cycles, and the top holds it for at least 24 at either grade. The command reset
reaches its distribution register at the first ``cmd_clk`` edge and clears the receiver at the
second (8 ns), and the FIFO's read side three ``core_clk`` edges after the first. The 20 ns
minimum covers the longest chain with 3.8 ns to spare.

What a reset of one domain alone does is listed below.

=============== ==================================================================================
Reset           Effect
=============== ==================================================================================
``core_rst_n``  stops every line, resets every register of every bank, the armed flag, the
                sequencer, the filters, the carries and the sample bus (0 until a line starts);
                clears the packet FIFO on both sides and the entry stage; after release clears
                the 16 macros in 128 cycles and is ready within 160 cycles, ignoring the element
                bus until then
``cmd_rst_n``   clears the command receiver, the packet FIFO on both sides and the entry stage,
                so packets in flight are lost; an entry that the sequencer has already taken is
                applied whole; the banks, any running line, the memories and both buses are not
                affected
=============== ==================================================================================

No port accepts a transfer while the logic behind it is in reset. A burst that starts within
4 ``cmd_clk`` cycles after ``cmd_rst_n`` rises is dropped whole, and packets are dropped while the
command side sees the core reset.

12 Power and IR drop
====================

Each macro's Liberty charges 1.345 pJ on each edge of ``rclk`` and ``wclk``. Both clocks run at
1.2 GHz, so the macro draws 4 x 1.345 pJ x 1.2 GHz = 6.46 mW, and sign-off adds 2 mW per macro,
about 8.5 mW in all. The 16 macros draw about 135 mW, and each spine row (four macros, two
feeders and the spine registers) about 35 mW in about 50 x 95 um, far above the tiles' average
density. The logic's own power is measured from the workload run at sign-off.

The goals at TT on the workload are 14.4 mW per tile and 273.0 mW for the block, release 1.2's
13.5 and 256.0 mW at 1.125 GHz scaled by 1.2 / 1.125, the same energy per sample. The
workload's activity per cycle does not depend on the period, because the front end's ticks come
at one eighth of the core clock, so the dynamic power scales with the clock. Release 1.4's
figures at 1.125 GHz (run 25) scaled in this way give the estimates listed below. The block's
estimate scales all but the 32 mW that sign-off adds for the macros, and scales the leakage
with the rest, which errs high.

========== ===================== ===================== ========== ===============
Level      1.125 GHz, run 25     1.2 GHz, estimate     Goal       Margin
========== ===================== ===================== ========== ===============
tile       12.72 mW              13.57 mW              14.4 mW    0.83 mW (5.8%)
block      249.8 mW (est.)       264.3 mW (est.)       273.0 mW   8.7 mW (3.2%)
========== ===================== ===================== ========== ===============

The block's estimate is (249.8 - 32) x 1.2 / 1.125 + 32 = 264.3 mW. The margins must also
cover the cells that the grade's timing fixes add (section 15).

The static drop limit of 2% per rail is shared between the levels, because their drops add. The
tile gets 0.5% (3.5 mV at 0.7 V) and the top 1.5% (10.5 mV). The top is fed at the chip's bumps
over the block, on M9, and not along whole straps. A bump carries one net, and the map is
derived from the outline as listed below.

* **Sites.** Five columns 50 um apart (eight M9 strap pitches), the middle one over the spine's
  centre line, and two rows for each row of tiles, a quarter of the row pitch either side of the
  row's middle. The rows then stand half a row pitch apart, 45.36 um at the row pitch of
  90.72 um, which is the smallest bump pitch. The die of 259.632 x 362.880 um holds 40 sites.
* **Nets.** ``VDD`` and ``VSS`` alternate along both axes, from ``VDD`` at the south-west
  site, 20 bumps each. Each spine row has one bump of each net on the centre line, and the
  nearest bumps of the same net stand 67.5 um away on the diagonals, over the tiles.
* **Pads.** A pad of 12 um square covers two M9 straps of its net, whose straps lie 6.25 um
  apart. M9 is thin (0.4 ohm a square), so the pad's size counts, and each of those straps is
  fed at the pad's centre and at both its ends.

At the block's estimated 258.7 mW (run 44) each net carries 370 mA at 0.70 V, 18 mA a bump on
average. A spine row draws about 38 mW (55 mA), three bumps' worth, in under a fifth of the
die's width, with one bump of each net over it, so the straps and sites over the spine are sized
for that hot column and not for the tile average. On run 44's layout the map gives the top 1.13%
on ``VDD`` and 1.16% on ``VSS`` (estimates), inside its 1.5%, and with the tile's 0.40% the
block drops at most 1.56%. The worst nodes lie at the ends of the spine, where its column
carries the other net (Parrot-RBF Integration Notes, section 7.2).

13 Timing budgets
=================

13.1 Logic per stage
--------------------

The logic that fits in one register stage at SS is derived below.

=============================================== ==========
Item                                            ps
=============================================== ==========
period                                          833.3
setup uncertainty                               -25
skew inside a tile                              -40
clock OCV, 5% of the unshared clock path        -10
scan flop clock to output (SDFHx1, derated)     -90
setup                                           -25
left for logic and wire                         643.3
after the 5% data derate                        613
budget per stage inside a tile                  600
=============================================== ==========

The budget keeps about 13 ps below the derated figure, as release 1.4's 650 ps kept 15 ps.
Run 26 found the tile's carry chains of 8 to 11 full adders on paths of 705 to 732 ps from
the launching register, its clock to output included, beyond this budget. They met 888.8 ps but missed 833.3 ps by up to 20.5 ps, and section 15
gives their fixes.

Between the levels the skew is 100 ps, which leaves (833.3 - 25 - 100 - 10 - 90 - 25) / 1.05 =
556 ps after the derate, so every path between a tile and the spine goes register to register
with no logic. The one exception is the tile mask. The paths into each tile's ``seq_arm`` and
``cfg_write`` pins pass one AND gate of the row's arm and the tile's write bit, the write pin's
with the arm inverted (section 9.5). An AND2 costs about 37 to 52 ps at SS and an inverter about
20 ps (design review, TM-6), far inside the 556 ps. Release 1.3's gates, on spares at the tile
pins of its ECO'd top, kept 322.9 ps of setup slack at SS at 888.8 ps and 42.2 ps of hold slack
at FF (run 19). At 833.3 ps the paths across the tile edge of release 1.4's layout keep +91.1 ps
(run 26).

13.2 Element bus and sample bus
-------------------------------

The front-end and link blocks launch and capture at their own insertion N, 595 ps at SS and the
figures of section 10.1 at FF and TT. The constraints count every port delay from sign-off's
reference, the top register nearest the mean clock arrival of the top's registers, which the
clock reaches R after this block's pin. Let d = N - R. The constraints compute d at every
corner from the layout, as the insertion N less the reference's arrival counted from the first
buffer on the ``core_clk`` net, and take 69 ps, the figure at SS of the layout of run 11
(R = 526.0 ps), until the clock tree is built. In a session with several corners loaded the
element bus takes d at SS, where its setup is judged, and the sample bus d at FF, where its hold
is judged.

The windows that follow are listed below (833.3 ps period, 25 ps setup and 8 ps hold
uncertainty). Before the uncertainty the element bus has 833.3 - 355 = 478 ps of the period
inside the block and the sample bus 833.3 - 445 = 388 ps.

================ ========== ================================= ============== ==============
Port group       Outside    Inside window                     At d = 0       At d = 69 ps
================ ========== ================================= ============== ==============
``elem_*``       355 ps     833.3 - 25 - 355 - d, pin to      453.3 ps       384.3 ps
                            register, setup included
``smp_*``        445 ps     833.3 - 25 - 445 + d, register    363.3 ps       432.3 ps
                            clock to pin
``cmd_*``        1.8 ns     4,000 - 100 - 1,800, pin to       2.1 ns         2.1 ns
                            register
================ ========== ================================= ============== ==============

The constraints therefore tighten the element bus's setup window by d (an input ``-max`` of
355 + d) and the sample bus's hold requirement by d (an output ``-min`` of -d), so that sign-off
checks the chip's windows. The element bus's hold (``-min`` 0) and the sample bus's setup
(``-max`` 445 ps) are left as the specification's port limits give them, which is harsher than
the chip by d. On the sample bus hold binds. Data launched at R must not reach the link block
before its capture at N plus 8 ps, so the path from the output register's clock to the pin must
take at least d + 8 ps, 77 ps at SS, and hold repair adds delay cells where it falls short. The
port registers sit within 5% of the period (41.7 ps at 833.3 ps) of the mean arrival at every
corner, as sign-off requires.

The windows of both buses are 55.5 ps smaller than at 888.8 ps, because the outside delays are
absolute. Run 26 timed both buses at 833.3 ps on release 1.4's layout without a miss.

13.3 Other boundaries
---------------------

The tile ports are registered on both sides, so a tile-to-spine path is one wire of at most a
channel's width plus the spine strip, well inside the period. It holds no logic, except the
gates of the tile mask before each tile's ``seq_arm`` and ``cfg_write`` pins (section 13.1). The
tile's constraints give its ports budgets that follow the period. The spine side needs about
200 ps (its clock to output or setup and up to 60 um of wire with one repeater) and the tile
side about 80 ps, and what is left after the 25 ps uncertainty and 20 ps of port skew is shared
evenly. The spine side therefore gets 200 + (833.3 - 45 - 280) / 2 = 454 ps in both directions,
and the tile side the other 334 ps. The read address and enable (``rd_addr_0``, ``rd_addr_1``,
``rd_en``) are captured by the spine's falling-edge flops (section 10.2), so at the top their
path from the tile's output register has half a period, 416.7 ps. The full-cycle budget
(833.3 - 25 - 454 = 354 ps) would let a tile leave the spine side of that path only 38 ps, so
these three outputs have a budget of their own, half a period plus the spine side's 200 ps and
the duty-cycle term of section 10.6, which leaves the tile 175 ps.

The packet FIFO's crossings are bounded by one ``core_clk`` period. The entry stage splits the
path from the FIFO's read multiplexer to the sequencer's take logic into two paths (section 8).
The registered take runs back north to the entry stage and to the FIFO's read pointer, with one
gate before the stage and the pointer's increment before the FIFO. The path from the FIFO's read
pointer through the read multiplexer to the stage's data register missed 833.3 ps by 1.5 ps
once the hold repair had put a delay cell on it (run 26, section 15). The SRAM paths are given
in section 10.2.

14 Sizes and margins
====================

The main sizes and margins at 833.3 ps are collected below, each with the section that derives
it.

=================================== ================================ ================== =========
Item                                Size or margin                   Limit              Section
=================================== ================================ ================== =========
minimum delay                       12 ticks                         8 ticks            4.5
maximum delay                       240 ticks                        248 ticks          4.5
beam spread per element             56 ticks                         57 ticks           5.4
read round trip                     3 cycles (2.5 ns)                6 cycles (5.0 ns)  3.2
accumulator                         8 bits, ±64                      ±127               7.2
CIC                                 14 bits, ±4,096                  ±8,191             7.3
halfband coefficients               12 bits, 11 fractional           \-                 7.4
halfband error                      1.45% (-36.8 dB)                 \-                 7.4
sample                              ±19,456                          ±32,767            7.4
compensation state                  2,048 bits per tile              \-                 6
clock insertion                     350 + 200 ps                     595 ps             10.1
clock skew                          40 + 60 ps                       100 ps             10.1
SRAM input hold                     367 ps                           50 ps              10.2
synchronizer MTBF, chip             1.3e5 years (measured tau)       1,000 years        10.5
``cmd_clk`` scan hop, hold at FF    two HB3xp67 (SRAM), 80 ps        64 ps              9.3
reset pulse                         20 ns                            16.2 ns            11
IR drop, tile and top               0.5% and 1.5%                    2%                 12
macro power                         about 8.5 mW each                \-                 12
power, tile and block               13.57 and 264.3 mW (est.)        14.4 and 273.0 mW  12
logic per stage                     600 ps                           613 ps             13.1
element bus window                  384.3 ps                         \-                 13.2
sample bus window                   432.3 ps                         \-                 13.2
tile port budget, spine side        454 ps                           \-                 13.3
tile read pins, tile side           175 ps                           \-                 10.6
``core_clk`` duty cycle at the pin  48 to 52%                        \-                 10.6
hold repair setup margin            30 ps                            \-                 15.3
tile outline                        105.8 x 88.6 um                  52%, 1.2:1         9.1
=================================== ================================ ================== =========

15 Speed grades
===============

15.1 Grades
-----------

The block has two grades of ``core_clk`` from one build: 1.2 GHz (833.3 ps at SS), which this
specification describes, and 1.125 GHz (888.8 ps), at which release 1.4 was signed off. Only
``core_clk`` moves. The front end's tick rate stays one eighth of it (150 MHz), every beam gives
16-bit samples at 18.75 MS/s, and the block still emits one sample per cycle on the sample bus.
Every figure counted in cycles, ticks or bits stays as it is, among them the frame, the read
round trip of 3 cycles (limit 6), the latencies of sections 3 and 8, the legal delay range in
ticks and the formats.

The targets that stay are listed below.

=================================== ==========================================================
Target                              Value at both grades
=================================== ==========================================================
``cmd_clk``                         4.0 ns (250 MHz), asynchronous, 100 ps uncertainty
shift and capture modes             both clocks at 5.0 ns (200 MHz)
corners and uncertainty             setup at SS with 25 ps and 5% OCV, hold at FF with 8 ps
port delays outside                 element bus 355 ps, command stream 1.8 ns, sample bus
                                    445 ps, absolute and not scaled with the period
neighbours' insertion               595 ps at SS (373.3 ps at FF, 449.4 ps at TT)
clock insertion                     at most 595 ps from the block's pin to any flop or SRAM
                                    clock pin at SS
clock skew and tile-edge spread     100 ps, and 20 ps at every corner
Vt mix                              SLVT at most 32% of cells
IR drop                             0.5% in the tile and 1.5% at the top
top's hold buffers                  at most 1,822
=================================== ==========================================================

15.2 Derived budgets
--------------------

The budgets that follow from the period are listed below at both grades.

=========================================== =============== =============== =========
Budget                                      888.8 ps        833.3 ps        Section
=========================================== =============== =============== =========
tick period, tick rate                      7.11 ns,        6.67 ns,        1
                                            140.625 MHz     150 MHz
stream rate per beam                        17.58 MS/s      18.75 MS/s      1
delay memory, 256 ticks                     1.82 us         1.707 us        1
legal delay, 12 to 240 ticks                85 ns to        80 ns to        4.5
                                            1.71 us         1.60 us
read round trip, 3 cycles (limit 6)         2.67 ns         2.5 ns          3.2
                                            (5.33 ns)       (5.0 ns)
line command never arms, at or below        11.56 ns        11.33 ns        8
line command arms, at or above              14.22 ns        13.83 ns        8
second command never counts, at or below    10.67 ns        10.5 ns         8
packet spacing with no drop, at least       24 ns           20 ns           8
logic per stage in a tile, after derate     665 ps          613 ps          13.1
budget per stage in a tile                  650 ps          600 ps          13.1
tile to spine, after derate                 608 ps          556 ps          13.1
element bus window at d = 69 ps             439.8 ps        384.3 ps        13.2
sample bus window at d = 69 ps              487.8 ps        432.3 ps        13.2
port registers to mean arrival, 5%          44.4 ps         41.7 ps         13.2
tile port budget, spine and tile side       482 / 362 ps    454 / 334 ps    13.3
SRAM inputs and ``rd_`` pins, half period   444.4 ps        416.7 ps        10.2
SRAM input hold                             394 ps          367 ps          10.2
crossing and reset pin bound                888.8 ps        833.3 ps        10.3
synchronizer resolution time at SS          755 ps (est.)   700 ps          10.5
duty-cycle term, 2% of the period           17.8 ps         16.7 ps         10.6
test pin budget, a third of the period      296.3 ps        277.8 ps        15.2
``scan_en`` budget, capture mode            1,666.7 ps      1,666.7 ps      15.2
``scan_en`` to the falling-edge flops       708.3 ps        708.3 ps        15.2
reset minimum, 20 ns                        23 cycles       25 cycles       11
longest reset chain                         16.4 ns         16.2 ns         11
macro power, with sign-off's 2 mW           8.05 mW         8.46 mW         12
power goal, tile and block, TT              13.5, 256.0 mW  14.4, 273.0 mW  12
=========================================== =============== =============== =========

The test pin budget is the constraints' own, a third of the period outside. In the ``func``
mode it bounds the ``core_clk`` scan outputs and the hold of the scan inputs, since ``scan_en``
and ``test_mode`` are held at 0 there and the scan inputs take no setup check. ``scan_en`` is
timed in the capture mode (section 10.4), where its budget is a third of 5.0 ns outside, on
``core_clk`` and on ``cmd_clk``, at both grades. Its paths to the falling-edge SRAM launch flops
then keep half the cycle less that budget, the 25 ps uncertainty and the 100 ps duty term, which
the tree, its wires and the flop's setup share.

15.3 Closure at 833.3 ps
------------------------

Run 26 timed release 1.4's routed levels at 833.3 ps without a new layout. The tile missed
setup by 20.5 ps at 40 endpoints, the top alone by 1.5 ps at two endpoints, and both levels
flat by 18.1 ps at 298 endpoints, 37 in each tile and the two of the top. Hold met at FF (tile
+7.4 ps, top +9.0 ps, flat +7.4 ps). Hold between rising edges does not depend on the period,
and the half-cycle SRAM paths keep over 350 ps of it. The misses and
their causes are listed below.

================== ======================================= ====================================
Unit               Worst path at SS, 833.3 ps (run 26)     Cause
================== ======================================= ====================================
``u_delay_eval``   ``product_x`` to ``whole``, -20.5 ps,   the delay sum D of section 5.2, four
                   19 endpoints, 8 FAx1 of 310 ps          operands of 27 bits in one stage,
                                                           ends in a ripple carry
``u_config``       ``active_focus_step`` to                F_acc += F_INC, 24 bits with its
                   ``focus_value``, -18.1 ps, 12           wrap flag, as one carry chain
                   endpoints, 11 FAx1 of 369 ps
``u_cic``          ``sample_read`` to ``state_3``,         the integrators' sum I3 + I2 + I1 +
                   -12.7 ps, 9 endpoints, 8 FAx1 of        A behind the 8-to-1 read of the
                   267 ps                                  beam's state
``u_entry_stage``  the FIFO's ``read_pointer`` to          the hold repair put one SRAM-flavour
                   ``entry_data``, -1.5 ps, 2 endpoints    HB3xp67 of 290 ps at SS on the path
================== ======================================= ====================================

Synthesized for 833.3 ps, the tile met the period without an RTL change, and the adder structure
that synthesis builds was the fix (run 27). The three chains keep their full adders, but their
sums arrive 50 to 64 ps sooner, and the routed tile's worst paths in the three units keep +38.8,
+34.5 and +42.7 ps at SS. The tile's die stays within 9,400 um² because it is now rounded down
to its steps (section 9.1). The plan below stands for a later change that needs more.

Each chain is fixed at its cause, either by the adder structure that synthesis builds where the
chain is critical (a parallel-prefix or carry-select final adder in place of the ripple) or by
the RTL's arithmetic (a precomputed increment, carry-save terms, or a pipeline stage where
latency is free). The accumulator update stays at one cycle, the read round trip at six cycles
or less, and the model and the testbench stay bit-exact with the vectors unchanged. No path
gets a timing exception.

Of the three units, latency is free in the parameter accumulators alone. They advance once per
64-cycle frame (frame cycles 60 and 61), so F_acc + F_INC and C_acc + C_INC can be registered in
the cycle after every change of their operands and only loaded at the advance, together with the
wrap flag. A stage in the delay evaluator would move the line changeover of section 3.2 one
cycle earlier, and one in the CIC would move OUT_OFFSET = 8 and with it the output slots and the
bus latency of section 3.3, so their fixes keep the cycle count. In the delay evaluator the
steering sum X SX + Y SY can move into the product stage, which leaves a three-operand sum, or
the final adder can take a prefix structure. The CIC reads its input tick-major, one beam per
cycle, so a beam's state is written eight cycles before it is read again, and the state can be
read one cycle early, in the cycle in which the accumulators' buffer is read, leaving the CIC's
stage the four-operand sum alone.

At the top the hold repair keeps SRAM-flavour delay cells off every path whose setup slack at
833.3 ps they would take below the repair setup margin. The entry stage's fan-in from the FIFO's
read pointer had none to spare. With its delay cell it missed 833.3 ps by 1.5 ps, so it had
54.0 ps at 888.8 ps, which the repair, timed at 888.8 ps, accepted. The limit of the hold
buffers is 1,822 (1,631 in run 25), and release 2.3 holds 1,773 (run 44).

The repair setup margin is 30 ps. The top's hold repair behind the clock tree and on the global
routes inserts no delay cell where the latest path through it would keep less than 30 ps of
setup slack at SS at 833.3 ps. Where the margin bars a delay cell, the repair sizes cells or
leaves the end to the later repairs, and the flow frees no other delay cell. On release 1.4's
top the flow read the worst setup 16.7 ps below sign-off (+49.5 ps on the global routes against
+66.2 ps at sign-off, run 25), and a chain completed behind the tree can come out up to about
45 ps slower on the routes (design review, GR-4), so the margin is judged on the routed top.
The flow's timing lists the setup slack at SS of the latest path through every delay cell, and
``make hold-cells-setup-top`` fails a build in which one lies below 30 ps, which also covers
the repair on extracted wires and its own margin of 5 ps. The tile's hold repair takes
buffers and no such margin, and none of its 1,455 buffers lies on the tile's ten worst setup
paths at SS (run 27).

15.4 The 1.125 GHz grade
------------------------

A part that ships at 1.125 GHz comes from the same build, and is shown to meet that grade on
it. The testbench must pass all 12 runs at 0.8888 ns, and the routed levels are timed at
888.8 ps at SS and FF, the top both alone and flat with the tiles. Hold gets no harder at the
longer period, every full-cycle path between registers gains 55.5 ps of setup and every
half-cycle path 27.8 ps, and every budget that the
constraints derive from the period grows with it, so the build that meets 833.3 ps is expected
to meet 888.8 ps. The runs show it rather than assume it.

16 Reference model
==================

The reference model (``model/rbf_model.py``, Python 3, standard library only) is bit-exact at
the tile output and the sample bus. It implements sections 4 to 7 from tick bits to samples,
the bus order of section 3.3, CRC-8 and the packet builders, and tells for each beam and block
whether the delays are legal (a beam's samples are unspecified from its first illegal block
on, because its carries and filters keep the effect). It holds no timing beyond ticks and
blocks. ``python3 model/test_model.py`` runs its own checks: the CRC-8 check value, the CIC
impulse response, the halfband's DC gain and rounding, the full-scale bounds, the compensation
cases of section 6, the delay law at the element corners and the legal range.

The figures of sections 9 to 13 are derived here and are measured by sign-off and by the
project's own scripts, as recorded in the run records. Figures that rest on the macro's
typical-only abstract model are estimates.
