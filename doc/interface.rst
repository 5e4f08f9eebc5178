===============================
Parrot-RBF Interface Datasheet
===============================

1 Design
========

Parrot-RBF is the receive micro-beamformer of one 512-element sub-array. The top level
``rbf_top`` takes one 8 x 8 patch of sigma-delta ticks per core cycle on the element bus,
keeps the last 256 ticks (1.707 us) of every element in 16 delay memories, and holds eight tiles
(``rbf_tile``, instances ``u_tile_0`` to ``u_tile_7``). Tile t serves patch t and forms eight
beams. Every beam gives one 16-bit sample per block of 8 ticks, and the top merges the 64
streams onto one sample bus at one sample per cycle. Delay parameters and line commands arrive
as packets on the command stream.

The block has two clocks. ``core_clk`` (833.3 ps, 1.2 GHz) clocks the element bus, the
sample bus and all processing. ``cmd_clk`` (4.0 ns, 250 MHz) is asynchronous to it and clocks
the command stream only. ``core_clk`` must be high for 48 to 52% of its period at the pin,
because the delay memories' inputs are launched on its falling edge; ``cmd_clk`` has no duty
cycle limit. Every port is sampled or driven on the rising edge of its clock. Edge
N after a reset pin rises or falls is the Nth rising edge of that domain's clock after the
change, and a value sampled on edge N is the one present at the pin just before it. The
specification derives the delay law, the filters and the sample format.

Times and rates in this datasheet are given at 833.3 ps. A part of the 1.125 GHz grade runs
``core_clk`` at 888.8 ps from the same build. Everything counted in cycles, edges, ticks or
bits is the same at both grades, except the core cycles that the 20 ns reset minimum spans
(section 9.1). The specification lists the figures of both grades (section 15, Speed grades).

2 Top-level ports
=================

The ports of ``rbf_top`` are listed below. The reset column gives the value that an output
takes during its domain's reset (section 9) and holds until it is first driven otherwise.

============== ==== ===== ======== ===== ==================================================
Port           Dir  Width Clock    Reset Meaning
============== ==== ===== ======== ===== ==================================================
core_clk       in   1     \-       \-    core clock, pin at the south centre
core_rst_n     in   1     async    \-    core reset, active low
cmd_clk        in   1     \-       \-    command clock, north edge
cmd_rst_n      in   1     async    \-    command reset, active low
elem_data      in   64    core_clk \-    one tick of the 64 elements of a patch, bit e is
                                         element e
elem_patch     in   3     core_clk \-    patch index of this beat
elem_line      in   1     core_clk \-    first tick of a receive line, read on patch-0
                                         beats only
cmd_valid      in   1     cmd_clk  \-    command word valid
cmd_data       in   16    cmd_clk  \-    command word
smp_valid      out  1     core_clk 0     sample valid
smp_tag        out  6     core_clk 0     stream tag {tile[2:0], beam[2:0]}
smp_data       out  16    core_clk 0     sample, two's complement with 2 fractional bits
scan_en        in   1     \-       \-    scan shift enable, 0 in function
test_mode      in   1     \-       \-    test mode, 0 in function
scan_in        in   20    \-       \-    scan chain inputs (section 10)
scan_out       out  20    \-       \-    scan chain outputs (section 10)
============== ==== ===== ======== ===== ==================================================

The element bus and ``core_rst_n`` enter on the south edge. The sample bus, the command stream,
``cmd_clk`` and ``cmd_rst_n`` use the north edge.

3 Tile ports
============

3.1 Port list
-------------

The ports of ``rbf_tile`` are listed below. Every tile port is clocked by ``core_clk`` and is
registered inside the tile with no logic between the pin and its register. The top registers
every signal on its side of the boundary too. Between the top's register and the pin there is
no logic, except the gates of the tile mask before each tile's ``seq_arm`` and ``cfg_write``
pins, which combine the row's arm pulse with the tile's mask bit.

============ ==== ===== ===== ============================================================
Port         Dir  Width Reset Meaning
============ ==== ===== ===== ============================================================
core_clk     in   1     \-    core clock
seq_reset    in   1     \-    synchronous reset, active high (the core reset, pipelined
                              north)
seq_frame    in   1     \-    1 in frame cycle 0 of every 64-cycle frame
seq_block    in   5     \-    block B[7:3] that this frame reads, valid with
                              ``seq_frame``
seq_arm      in   1     \-    one-cycle pulse that copies the pending bank into the armed
                              bank, all beams
seq_start    in   1     \-    in frame cycle 48, the next frame reads block 0 of a new line
seq_wait     in   3     \-    ticks waited from ``elem_line`` to the block boundary, valid
                              with ``seq_start``
seq_slot     in   3     \-    tile index 0 to 7, tied at the top
cfg_write    in   1     \-    write ``cfg_data`` to pending register ``cfg_addr``
cfg_addr     in   6     \-    register address {beam[2:0], param[2:0]}
cfg_data     in   16    \-    register value
rd_en        out  1     0     read enable for both macros of the patch, 1 while a line
                              runs
rd_addr_0    out  7     \-    read address for macro 0 of the pair
rd_addr_1    out  7     \-    read address for macro 1 of the pair
rd_data_0    in   64    \-    word read from macro 0, from the top's data register
rd_data_1    in   64    \-    word read from macro 1
out_valid    out  1     0     one sample every 8 cycles while a line runs
out_beam     out  3     0     beam of the sample
out_data     out  16    0     sample, in the format of ``smp_data``
scan_en      in   1     \-    scan shift enable, also the test enable of every clock gate
scan_in      in   2     \-    tile scan chain inputs
scan_out     out  2     \-    tile scan chain outputs
============ ==== ===== ===== ============================================================

The read addresses are not reset and are used only while ``rd_en`` = 1. The top applies the
tile mask of every packet before ``cfg_write`` and ``seq_arm`` reach the tile, so a tile sees
only the writes and the arm pulses meant for it. A tile never sees ``seq_arm`` and ``cfg_write``
in the same cycle.

``seq_reset`` is sampled like every other input. If edge k is the first edge that samples
``seq_reset`` = 1, edge k + 1 drives ``rd_en``, ``out_valid``, ``out_beam`` and ``out_data``
to 0, and they stay 0 until a line starts. A ``cfg_write`` sampled on an edge that also samples
``seq_reset`` = 1 is lost, and one sampled on the first edge with ``seq_reset`` = 0 is
written. ``seq_reset`` must stay 1 for at least three edges, which clear the pending, armed and
active banks in turn. The top holds it for at least 24 cycles after a 20 ns core reset at
either grade.

3.2 Frames and line starts
--------------------------

Frame cycle 0 is the cycle in which ``seq_frame`` is 1 at the tile's input pin. Frames repeat
every 64 cycles from tick 0 on (section 4), and in frame cycle e the tile evaluates element e
for all eight beams. ``seq_block`` names the block of 8 ticks that the frame reads, counted
mod 32.

A line is announced ahead. ``seq_start`` = 1 in frame cycle 48 (16 cycles before the next
``seq_frame``) says that the next frame reads block 0 of a new line, and ``seq_wait`` gives its
wait. The tile copies the armed bank into the active bank and reloads both accumulators of the
delay law at the end of frame cycles 60 and 61, and from element 0 of the next frame on it
reads for the new line, adds ``seq_wait`` to every delay and clears its filters and compensation
carries. A ``seq_start`` in any other frame cycle is ignored, and the top gives one only after
the tile has seen a ``seq_frame`` since ``seq_reset``. A ``seq_arm`` that reaches the tile by
frame cycle 58 of the announcing frame is in the line's parameters, and one from cycle 59 on
is not.

3.3 Read port timing
--------------------

The read timing below is fixed, and the top relies on it. Cycle numbers are frame cycles of
the tile, for element e of the frame's block.

========= ===================================================================================
Cycle     Event
========= ===================================================================================
e + 2     ``rd_addr_0`` and ``rd_addr_1`` leave the tile's output register, and the top
          captures them on the falling edge, next to the macro
e + 3     the macros read on the rising edge that starts this cycle
e + 4     the top's data register holds the words, ``rd_data_*`` valid at the tile pins
e + 5     the tile's input register holds the words
========= ===================================================================================

The round trip from the tile's address register to its input register is therefore 3 cycles.

3.4 Output timing
-----------------

The tile emits beam b of its last finished block in frame cycle (8b + ``seq_slot`` +
OUT_OFFSET) mod 64, once per frame for each of the eight beams, with OUT_OFFSET = 8. Beam b
of a block therefore leaves 136 + 8b + ``seq_slot`` cycles after the ``seq_frame`` of the
frame that read it. ``out_valid`` is 0 in every other cycle and while no line has started
since reset, and ``out_beam`` and ``out_data`` are 0 whenever ``out_valid`` is 0.

4 Element bus
=============

4.1 Patch rotation
------------------

The front end presents the patches in the order 0, 1, 2, ..., 7, 0, 1, ... with one patch per
core cycle, so every element gets one tick every 8 cycles (150 MHz, one tick every 6.67 ns).
``elem_data`` bit e is element e of the patch.

4.2 Tick 0
----------

After a core reset the design clears its delay memories and becomes ready on edge 131 after
``core_rst_n`` rises, within the limit of 160 cycles. A release that meets the setup window of
a clock edge can add one cycle. Tick 0 is the first beat with ``elem_patch`` = 0 sampled on
that edge or later, and every beat before it is ignored. From tick 0 on, the beat in cycle c
(c = 0 at tick 0) is taken as patch c mod 8 of tick c div 8. The design follows its own count
and reads ``elem_patch`` only to find tick 0. A front end that breaks the order gets undefined
samples, with no other effect. Tick numbers are kept mod 256.

4.3 Line marks
--------------

``elem_line`` = 1 marks the first tick of a receive line. It is read on the beats that the
design counts as patch 0 and ignored on every other beat and before tick 0. A mark on tick 0
itself is ignored too, because the line would have to be announced before the first frame.
Section 8 gives what a mark starts.

5 Sample bus
============

For every block of the running line the bus carries 64 samples, one per cycle with
``smp_valid`` = 1, in the order listed below. Cycle k (k = 0 to 63) of a block carries tile
k mod 8 and beam k div 8.

======== =========================== ====================================
Cycle k  ``smp_tag``                 Sample
======== =========================== ====================================
0 to 7   {0, 0} to {7, 0}            beam 0 of tiles 0 to 7
8 to 15  {0, 1} to {7, 1}            beam 1 of tiles 0 to 7
...      ...                         ...
56 to 63 {0, 7} to {7, 7}            beam 7 of tiles 0 to 7
======== =========================== ====================================

Blocks follow each other with no bubble, within a line and from one line to the next. The
bus therefore carries 1,000 samples per 1,000 cycles while lines run, the figure that the
testbench reports as ``samples_per_kcycle``, and each of the 64 streams runs at
1.2 GHz / 64 = 18.75 MS/s. While no sample is emitted, ``smp_valid``, ``smp_tag`` and
``smp_data`` are all 0.

``smp_data`` is sample y[m] of block m of the line, and its magnitude never exceeds 19,456.
Cycle k = 0 of block m is sampled at the north pins on edge Q + 169 + 64m, where Q is the
edge on which the element pins sample the patch-0 beat of tick B0, the line's first block
boundary (section 8). The first sample of a line therefore leaves 169 cycles (140.8 ns) after
tick B0 enters.

6 Command stream
================

6.1 Bursts
----------

Words arrive on ``cmd_data`` in cycles of ``cmd_clk`` with ``cmd_valid`` = 1. A burst is a run
of consecutive valid cycles, and bursts are separated by at least one idle cycle. A burst is
taken as a packet only if the receiver sampled an idle cycle, out of reset, just before its
first word. The receiver checks a packet when it samples the idle cycle that ends it.

6.2 Packet format
-----------------

A packet is a header, 0 to 4 payload words and a CRC word, 2 to 6 words in all. The header
fields are listed below.

======= ========= ==========================================================================
Bits    Field     Values
======= ========= ==========================================================================
15:14   kind      00 write, 01 line command, 10 and 11 reserved
13:6    tile mask bit t selects tile t
5:0     address   start register address {beam[2:0], param[2:0]}
======= ========= ==========================================================================

A write carries 1 to 4 payload words, which go to the addresses a, a + 1, ... (mod 64), where a
is the header's address. A line command carries no payload. From release 1.3 its tile mask
selects the tiles whose armed bank it loads (section 8.1), so a line command for every tile
carries 0xFF. Its address field is not used.
Bits 7:0 of the CRC word hold the CRC-8 of the header and payload words (section 6.3), and bits
15:8 are 0.

6.3 CRC-8
---------

The CRC is the CRC-8 of ITU-T I.432.1: the polynomial x^8 + x^2 + x + 1 (0x07) with initial
value 0x00, no reflection and a final XOR of 0x55. The 16-bit words are fed in order, each most
significant bit first. Its check value over the ASCII string "123456789" is 0xA1. Release 1.0
took the plain CRC-8 without the final XOR (check value 0xF4), and from release 1.1 on a packet
that carries the plain CRC-8 is dropped like any other CRC error.

The example below writes SX of beam 2 in tile 3 to +0.40 ticks per pitch (410 in 6.10 format,
address 0x12). The CRC column gives the register after each word, before the final XOR.

====== ========= ======= ===============================================
Word   Value     CRC     Content
====== ========= ======= ===============================================
0      0x0212    0x54    write, tile mask 0x08, address 0x12
1      0x019A    0x82    payload, SX = 410
2      0x00D7    \-      CRC word, 0x82 XOR 0x55
====== ========= ======= ===============================================

A line command to all tiles is the two words 0x7FC0 and 0x007A. One with tile mask 0x00 is
0x4000 and 0x000E.

6.4 Drop rules
--------------

A packet is delivered only if it meets every rule below. Anything else is dropped whole and
leaves no trace at the ports or registers.

* The receiver sampled an idle cycle, out of reset, just before the first word.
* The burst started on edge 5 or later after ``cmd_rst_n`` rose.
* The kind is 00 (write) or 01 (line command).
* A write has 1 to 4 payload words, and a line command has none.
* Bits 15:8 of the CRC word are 0, and bits 7:0 equal the CRC-8 of the words before it
  (section 6.3), final XOR included.
* The packet FIFO has a free entry, as the command side sees it, when the packet is checked.
* The command side does not see the core domain in reset (section 9).

The FIFO fills only during a line-start hold (section 8.3). No packet is dropped when the CRC
words of successive packets are sampled at least 20 ns apart (24 ns at 888.8 ps) and marks that
start lines are at least two blocks (16 ticks) apart, and a faster stream can lose a packet
during a line-start hold, whole. The specification derives both figures (section 8,
Configuration and lines).

6.5 Delivery
------------

A packet that passes is pushed whole, as one entry, into a packet FIFO of 4 entries that
crosses into ``core_clk`` with Gray-coded pointers. The sequencer at the south end takes the
entries in order and copies each one as it takes it. A write entry becomes one register write
per core cycle, payload word by payload word, each applied only in the tiles whose mask bit is
set. A line command arms the next line (section 8). Writes to the reserved addresses (param 6
and 7) are ignored, and no register can be read back.

7 Registers
===========

7.1 Register map
----------------

Every tile holds eight parameter sets, one per beam, and every set has six registers of 16
bits. The address is {beam[2:0], param[2:0]}, that is 8b + p for param p of beam b. The
addresses of every beam are listed below.

====== ====== ====== ====== ====== ====== ====== ==========
Beam   C      C_INC  SX     SY     F      F_INC  Reserved
====== ====== ====== ====== ====== ====== ====== ==========
0      0x00   0x01   0x02   0x03   0x04   0x05   0x06, 0x07
1      0x08   0x09   0x0A   0x0B   0x0C   0x0D   0x0E, 0x0F
2      0x10   0x11   0x12   0x13   0x14   0x15   0x16, 0x17
3      0x18   0x19   0x1A   0x1B   0x1C   0x1D   0x1E, 0x1F
4      0x20   0x21   0x22   0x23   0x24   0x25   0x26, 0x27
5      0x28   0x29   0x2A   0x2B   0x2C   0x2D   0x2E, 0x2F
6      0x30   0x31   0x32   0x33   0x34   0x35   0x36, 0x37
7      0x38   0x39   0x3A   0x3B   0x3C   0x3D   0x3E, 0x3F
====== ====== ====== ====== ====== ====== ====== ==========

The parameters are listed below, with their effect once they are in the active bank. Every
register of every bank resets to 0. The specification derives the delay n of each element from
them (section 5, Delay law) and gives the legal delay range with the outcome outside it
(section 4.5, Legal delay range).

===== ====== ================================= ==============================================
Param Name   Format                            Effect
===== ====== ================================= ==============================================
0     C      unsigned 8.8 ticks                base delay, loaded into the C accumulator at
                                               the line start
1     C_INC  unsigned 0.16 ticks per block     added to the C accumulator for every block
                                               after block 0
2     SX     signed 6.10 ticks per pitch       steering slope along x, every block
3     SY     signed 6.10 ticks per pitch       steering slope along y, every block
4     F      signed 3.13 ticks per pitch²      focus coefficient, loaded into the F
                                               accumulator at the line start
5     F_INC  signed, 2^-21 ticks per pitch²    added to the F accumulator for every block
             per block                         after block 0
6, 7  \-     \-                                reserved, writes ignored
===== ====== ================================= ==============================================

The parameters count ticks, and a tick lasts 6.67 ns at 1.2 GHz against 7.11 ns at 1.125 GHz.
For the same probe geometry the controller must therefore scale C, SX, SY and F by 16/15 at
1.2 GHz. C_INC and F_INC count ticks per block of 8 ticks and keep their values. The legal
range, 12 to 240 ticks, bounds n + w, the delay counted from the line's first block boundary,
where w is the line's wait (section 8.1). A delay n is therefore legal at every phase of the
mark from 12 to 233 ticks (80 ns to 1.55 us at 1.2 GHz, 85 ns to 1.66 us at 1.125 GHz), so a
delay of 1.65 us is legal only at 1.125 GHz.

7.2 Banks
---------

Each register exists in three banks, which the table below describes.

========= ======================================== ==========================================
Bank      Written by                               Used by
========= ======================================== ==========================================
pending   a register write                         the next line command that selects the
                                                   tile
armed     a line command whose tile mask selects   every line start until a line command
          the tile, all 48 registers               selects the tile again
active    the line start, all 48 registers         the running line, from block 0 to its end
========= ======================================== ==========================================

A write therefore never changes the running line or a line that is armed. In a tile it takes
effect in the first line that starts after a line command that selects the tile and is
delivered after the write.

8 Line commands and line start
==============================

8.1 Normal operation
--------------------

The controller writes the next line's parameters and then sends a line command. The line
command copies the pending bank into the armed bank in each tile whose tile mask bit is set,
and every other tile keeps its armed bank. Whatever its mask, the line command sets the
sequencer's armed flag, which is one flag for all tiles, because a line always starts in every
tile at once. A tile outside the mask therefore runs the next line with the bank it armed last.
The line starts at the next ``elem_line`` that the sequencer sees while armed.

The sequencer sees ``elem_line`` one cycle after the element pins sample it. When it sees the
mark on the patch-0 beat of tick tL while armed, it rounds tL up to the next multiple of 8,
the line's first block boundary B0, and computes the ticks waited w = B0 - tL (0 to 7). Frames
run freely and are never realigned, and the frame that reads block B starts 24 cycles after
the sequencer sees the patch-0 beat of tick B. The sequencer announces the line to the tiles
16 cycles before the frame that reads block B0, with ``seq_wait`` = w, and the armed flag
clears when it sees the mark. The tiles add w to every delay of the line,
so the line's delays count from the marked tick tL in every tile and on every line, whatever
the phase of the mark. The examples below show the rule.

====== ====== ====
tL     B0     w
====== ====== ====
8      8      0
9      16     7
13     16     3
15     16     1
====== ====== ====

A line runs from block B0 until the next line starts or the core is reset. Its samples leave
on the sample bus as section 5 gives, and the next line's block 0 follows its last block with
no gap.

8.2 Timing of a line command
----------------------------

The command side pushes a packet two ``cmd_clk`` cycles after it samples the CRC word. The entry
then crosses into ``core_clk`` and passes one register stage on its way south, and the sequencer
takes it in the third core cycle after the push at the earliest. After a take the sequencer
takes the next entry three cycles later at the earliest. A line command counts for a mark only
if the sequencer took it two cycles or more before it sees the mark, or one cycle or more for a
second line command while a line is armed. With the FIFO otherwise empty, a line command whose
CRC word is sampled 20 ns or more before the element pins sample the marked beat arms this line.
One whose CRC word is sampled less than 10 ns before that beat, or later, arms the next line. In
between, the phase of the two clocks decides. Either way the sequencer decides once, so every
tile starts the same line, and each tile runs it with one complete parameter set. The same
bounds hold for a second line command while a line is armed (section 8.3). It either gives the
marked line its parameters or arms the line after it. The tile mask does not change these
bounds, and they hold at both speed grades.

8.3 Special cases
-----------------

From the cycle in which the sequencer sees an armed mark, it takes no entry from the FIFO for
8w + 19 cycles, where w is the line's wait (19 to 75 cycles). The hold ends when the tiles have
copied the armed banks into the active banks. A write entry that the sequencer has already
taken goes on into the pending banks. A line command that has not armed the sequencer by the
mark therefore arms the next line, and it reaches the armed banks of its tiles only after the
tiles have copied them for this line. Packets that arrive during the hold wait in the FIFO and
are taken in the order sent once it ends, so a long hold can fill the FIFO (section 11).

A second line command while armed copies the pending bank into the armed bank of the tiles in
its own mask, and the armed flag stays set. Each tile then runs the line with the parameters
that were complete at the later command that selected it, or with its earlier armed bank if
neither did. A line command with tile mask 0x00 loads no armed bank, so the next line runs
every tile on the bank it armed last. An ``elem_line`` seen while not armed, including a second
mark before the line's ``seq_start``, is ignored, and the running line goes on.

A core reset leaves every armed bank at 0, whose delays lie below the legal range. A tile that
no line command has selected since the last core reset therefore gives unspecified samples
(specification, section 4.5, Legal delay range).

9 Reset
=======

9.1 Reset pins
--------------

Both resets are active low, asserted asynchronously and released inside the block through
two-flop reset synchronizers. Each must be held low for at least 20 ns (25 ``core_clk`` cycles
at 833.3 ps, 23 at 888.8 ps, or 5 ``cmd_clk`` cycles) with both clocks running, as the
specification derives (section 11, Resets), and must stay high for at least 20 ns after each
release, which bounds the rate at which the synchronizers see a release (specification, section
10.5). The outcome of a shorter pulse is not specified. The resets may be asserted and released
in any order.

Every signal that crosses between the clocks, and each reset pin's release, passes a
synchronizer of two flops side by side on one clock leaf. With the kit's measured
metastability figures, the highest packet rate and a reset cycle of at most one per 40 ns, the
synchronizers of eight blocks together have an MTBF of 8.1e4 years at SS (specification,
section 10.5; release 2.3's layout, run 44). Release 2.1's layout gave 1.3e5 years (run 32).

9.2 Core reset alone
--------------------

A core reset stops every line and resets every register of every bank, the armed flag, the
sequencer, the filters and the compensation carries. Edge 10 after ``core_rst_n`` falls drives
``smp_valid``, ``smp_tag`` and ``smp_data`` to 0, so the pins read 0 from edge 11 on. A sample
already in the merge chain can still leave on the edges before, with its tag and data intact.
The reset also clears the packet FIFO on both sides, because the command side sees the core
reset through a synchronizer, so packets in the FIFO or checked while the command side sees the
reset are lost. A write that is being issued into the pending banks ends with them, because the
reset clears every bank. The armed banks are cleared too, so each tile's samples are specified
again only after a line command that selects it (section 8.3). After the release the design
clears the delay memories and becomes ready for the element bus (section 4.2).

9.3 Command reset alone
-----------------------

A command reset clears the command receiver and the packet FIFO on both sides. The registers,
the armed flag, any running line, the delay memories and both core buses are not affected. A
packet is applied whole or lost whole, never in part. Which of the two depends on the first
``cmd_clk`` edge that samples ``cmd_rst_n`` = 0, against edge N that samples the packet's CRC
word, as listed below.

================================= =========================================================
First edge with ``cmd_rst_n`` = 0 Packet
================================= =========================================================
N + 1 or earlier                  lost, and so is a packet whose burst the reset cuts
N + 2                             applied or lost, as the phase of the clocks decides
N + 3 or later                    applied, unless it still waits in the FIFO (below)
================================= =========================================================

A packet waits in the FIFO while an earlier packet waits, while the sequencer holds its takes
for a line start (section 8.3) and while it issues an earlier write. A packet that still waits
when the reset reaches the FIFO's core side, two or three core cycles after that first edge, is
lost. With none of these, the sequencer takes a packet in the third or fourth core cycle after
the push, before the reset can reach it.

9.4 Both resets
---------------

Both resets together clear everything listed in sections 9.2 and 9.3. Each port accepts
transfers again as section 9.5 gives for its own domain, and packets are also dropped while
the command side still sees the core reset.

9.5 Ports after reset
---------------------

The table below gives when each port accepts a transfer again and the outcome of an access on
the first edge after each reset ends.

.. list-table::
   :header-rows: 1
   :widths: 14 16 38 32

   * - Reset
     - Port
     - Accepts transfers again
     - Access on edge 1 after release
   * - ``core_rst_n``
     - element bus
     - from tick 0, the first patch-0 beat sampled on edge 131 or later
     - the beat is ignored
   * - ``core_rst_n``
     - command stream
     - packets whose CRC word is sampled on ``cmd_clk`` edge 3 or later; on edge 2 the phase
       of the clocks decides
     - a packet whose CRC word is sampled on ``cmd_clk`` edge 1 is dropped
   * - ``core_rst_n``
     - sample bus
     - from the first block of the first line
     - ``smp_valid`` is 0
   * - ``cmd_rst_n``
     - command stream
     - bursts whose first word is sampled on edge 5 or later, after an idle cycle
     - a burst that starts on edge 1 to 4 is dropped whole
   * - ``cmd_rst_n``
     - element bus, sample bus
     - not affected
     - not affected

10 Scan
=======

In shift mode both clocks run at 5.0 ns with ``scan_en`` = 1 and ``test_mode`` = 1, and
``test_mode`` = 1 replaces each reset synchronizer's output by its raw pin. ``scan_en`` may
change only while both clocks run at 5.0 ns with ``test_mode`` = 1, and then no earlier than a
rising edge of either clock and no later than 1.667 ns, a third of the period, after it (the
capture mode, Parrot-RBF Integration Notes, section 5.2). Every flop except
those of the reset synchronizers is on a chain, and the chains are assigned as listed below.
Until the chains are stitched after the first placement, ``scan_out`` is tied low in the RTL.

============ ==============================================================
Chain        Contents
============ ==============================================================
0 to 15      chain i is chain i mod 2 of tile i div 2
16 to 18     top-level ``core_clk`` flops
19           top-level ``cmd_clk`` flops
============ ==============================================================

11 Requests that meet
=====================

The table below gives the outcome wherever two requests can meet on one register, memory
address or other resource.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - A write packet and a line command in flight
     - They are applied in the order sent. A write sent before the line command is in the
       armed bank of every tile that both select, and one sent after it is not.
   * - A line command arriving around ``elem_line``
     - It arms this line or the next as section 8.2 gives, and the outcome is the same in every
       tile.
   * - A write to a register of the running line
     - It lands in the pending bank and never affects the running line.
   * - A write while a line is armed
     - It lands in the pending bank and never affects the armed line.
   * - Two line commands before ``elem_line``
     - Each tile runs the line with its pending bank as it was at the later command that
       selects it, and keeps its earlier armed bank if neither does.
   * - A second line command arriving around ``elem_line`` while armed
     - It loads the armed banks of its tiles for the marked line or for the next line, with
       the bounds of section 8.2, and the outcome is the same in every tile of its mask.
   * - A packet during a line-start hold
     - It waits in the FIFO and is taken after the hold, in the order sent. A line command
       among them arms the next line.
   * - ``elem_line`` while not armed
     - It is ignored, and a running line goes on.
   * - A packet into a full FIFO
     - The packet is dropped whole. The FIFO fills only during a line-start hold, with four
       packets. No packet is dropped when the stream keeps the spacing of section 6.4, and a
       faster stream can lose a packet during a line-start hold, whole. The FIFO's core side
       frees an entry when the sequencer takes a packet after the hold. A packet checked
       5.7 ns or less after that take still finds the FIFO full, one checked 6.5 ns or more
       after it finds the entry free, and in between the phase of the clocks decides.
   * - A write to a reserved address
     - It is ignored.
   * - A write and a line start in one cycle
     - The write lands in the pending bank, like every write, and the line runs on the armed
       bank.
   * - One macro address read and written in one cycle
     - Never happens. In the cycle that reads element e, the feeder writes elements
       j = ((e mod 32) + 16) mod 32 and 32 + (j xor 1), which are always other addresses.
   * - A core reset while a packet crosses
     - The packet is lost. No bank is left half written, because the reset clears every bank.
   * - A core reset while a line runs
     - The line stops, and the sample bus is driven to 0 by edge 10 after ``core_rst_n`` falls
       (section 9.2). An armed line is forgotten, every armed bank is 0, and the next line
       needs a new line command.
   * - A command reset while a packet crosses
     - The packet is applied whole or lost whole, as section 9.3 gives for the first
       ``cmd_clk`` edge that samples the reset.
   * - A command reset while a line is armed or runs
     - The armed flag, the armed banks and the running line are kept, so the armed line starts
       at the next mark.

12 Releases
===========

The releases of the block are listed below. Release 1.1 was made as an ECO on the routed top of
release 1.0, and its ports, registers, timing and reset behaviour are those of release 1.0.
Release 1.2 was built again from its RTL at both levels. Its ports, registers, command set,
timing windows and reset behaviour are those of release 1.1. Release 1.3 added spare cells at
both levels and made its change as a metal-only ECO on the top's spares, with the tile
unchanged. Its ports, registers, timing windows and reset behaviour are those of release 1.2.
Each release is rebuilt from its own commit, with the copy of the limits that the commit holds.

Release 1.4 builds the top again from RTL that holds release 1.3's tile mask, so the mask is in
the base layout, no ECO is made and every spare cell is free. The tile's RTL is unchanged. The
ports, registers, command set, timing windows and reset behaviour are those of release 1.3.
The top holds 1,631 hold buffers against release 1.3's 3,644 (run 25), mainly because its delay
cells (HB3xp67) and the 465 scan flops of ``cmd_clk`` are now cells of the
ASAP7 SRAM flavour, the kit's highest threshold. A chip flow that reads the top's netlist, or
checks its layout against the cells, therefore needs the kit's views of the SRAM flavour (LEF,
GDS and Liberty) beside those of LVT and SLVT. The tile uses LVT and SLVT alone.

Release 2.0 is the 1.2 GHz grade. ``core_clk`` runs at 833.3 ps in place of 888.8 ps, so the
front end delivers its ticks at 150 MHz, every beam gives 18.75 MS/s, and the block still emits
one sample per cycle. ``cmd_clk`` stays at 4.0 ns. The power goals at TT on the
workload become 14.4 mW per tile and 273.0 mW for the block, the goals of 1.125 GHz scaled by
1.2 / 1.125. Both levels are laid out again at the new period. The tile's outline is rounded
down to the placement steps, which keeps the tile at 105.84 x 88.56 um and the top's die as it
was, and the top's hold repair inserts no delay cell on a path that would keep less than 30 ps
of setup slack at 833.3 ps. The RTL, ports and register map are release 1.4's, and so are the
command set and the reset behaviour. Every timing counted in cycles, edges or ticks is
unchanged, and the times and rates of sections 1, 4.1, 5, 7.1 and 9.1 follow the new period.
A part of release 2.0 may ship at the 1.125 GHz grade. The same build meets that grade, as
the testbench at 0.8888 ns and the routed levels timed at 888.8 ps show.

Release 2.1 keeps release 2.0's RTL, ports, registers, command set, timing windows and reset
behaviour. Both levels are laid out again so that every synchronizer's two flops stand side by
side on one clock leaf, which gives the synchronizers of eight blocks an MTBF of 1.3e5 years at
SS (section 9.1). The datasheet now states the duty cycle that ``core_clk`` must keep at the
pin, 48 to 52% (section 1), which the constraints of both levels time.

Release 2.2 recovers area. The tile is synthesized with smaller cells, and the block is laid out
again on a smaller outline. Its ports, registers, command set, timing windows and reset
behaviour are those of release 2.1. The pins keep their edges and order at the positions that
the Parrot-RBF Integration Notes give (section 5.1). Its release run, run 38, a clean build of
commit e6a19a2, gave SIGNOFF PASS for the tile and the top under the release bars, and its
hand-off was collected and read back (Parrot-RBF Integration Notes, section 12).

=========== ============== =========== =============================================================
Release     Commit         Run         Change
=========== ============== =========== =============================================================
1.0         819d867        09          First release.
1.1         761acd5        11          The CRC word carries the CRC-8 of ITU-T I.432.1, with a final
                                       XOR of 0x55 (section 6.3). A packet with the plain CRC-8 of
                                       release 1.0 is dropped.
1.2         71516a5        16          Lower power. Each tile's element history is clocked only
                                       where it is written, which takes the block from 282.7 to
                                       249.5 mW at TT on the workload (estimates, since the
                                       memories' figures rest on their typical-only model). The
                                       chip's clock and bus windows are as before. The block's
                                       constraints now hold the neighbours' launch and capture at
                                       their own insertion at every corner.
1.3         ceaf619        21          A line command copies the pending bank into the armed bank
                                       only in the tiles whose tile mask bit is set, and every other
                                       tile keeps its armed bank (sections 6.2 and 8.1). A mask of
                                       0xFF behaves as in release 1.2. A controller that sent mask 0
                                       in line commands before must now send 0xFF, or no tile takes
                                       the new parameters.
1.4         6b427ba        25          The tile mask of release 1.3 is part of the top's RTL and
                                       base layout, in place of the ECO on spare cells, and every
                                       spare cell is free again. The function at the ports is that
                                       of release 1.3. The top's netlist holds cells of the SRAM
                                       flavour.
2.0         7b48dcd        29          The 1.2 GHz grade: ``core_clk`` at 833.3 ps, ticks at
                                       150 MHz and 18.75 MS/s per beam. The function at the ports
                                       is that of release 1.4. The 1.125 GHz grade is met on the
                                       same build.
2.1         8192607        33          Synchronizers side by side on one clock leaf, with an MTBF
                                       of 1.3e5 years for eight blocks, and the duty cycle of
                                       ``core_clk`` at the pin (48 to 52%). No port changes.
2.2         e6a19a2        38          Area recovery: a smaller tile and a smaller outline. No
                                       port or behaviour changes.
=========== ============== =========== =============================================================
