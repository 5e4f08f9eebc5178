=========================
Parrot-RBF Design Review
=========================

1 Scope
=======

The plan of Parrot-RBF was reviewed before design work from the requirements and the plan
alone. Every finding is a concrete case worked through the plan step by step, with its budget
recomputed where it had one, and only faults that could be shown are kept. A second reading
of the plan added four cases (SR-1 to SR-4). Every finding of section 2 held for the plan and
has been fixed in the design that the specification describes. Later changes to the
architecture are reviewed the same way and added here.

2 Findings
==========

The findings are listed below with the failing case, the severity, the fix and the test, run
or check that covers it. Bench runs are named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - DR-1
     - A line command leaves the command FIFO at the north end in cycle 100 and travels south
       one row per cycle, while ``elem_line`` enters at the south in cycle 100 and travels
       north. Rows 2 and 3 start line N, rows 0 and 1 one line later, under the same tags.
     - high
     - One sequencer at the south end decides every line start and issues every register
       write. Its ``seq_`` and ``cfg_`` signals travel north in the element bus's register
       stages, so every row sees them in the same order.
     - ``+test=line_race``, which sends a line command in 65 positions around a mark and checks
       that every tile starts the same line.
   * - DR-2
     - Line N runs with SX = +0.40. The next line's SX = -0.40 is written in block 300 and a
       per-block snapshot applies it from block 301, steering the rest of line N the wrong
       way.
     - medium
     - Pending and active banks, with the armed bank of SR-4 between them. The line start
       copies the armed bank to the active bank and reloads C and F.
     - ``+test=param_bank``, which writes the next line's parameters while a line runs and
       checks both lines against the model.
   * - DR-3
     - The kit's model of the delay memory has one address, one clock and no mask, and ORs
       each write into the old word. The clear leaves X, a masked write corrupts the other
       nibbles, and its pins differ from the Liberty and LEF.
     - medium
     - The project's own two-port, bit-masked model with the Liberty's pin names. The write
       order keeps every write off the address being read (SR-1).
     - The memory model's assertion against a same-address read and write, judged once the
       write port has idled for 16 cycles, in every bench run. ``+test=cleared_memory``,
       sign-off ``gatesim`` with the project's model, and the sign-off fault
       ``ram_read_during_clear``, a read enable held on through the clear.
   * - DR-4
     - With one slot counter and one OR stage per row, tile 1 (row 0, slot 1, four stages)
       and tile 2 (row 1, slot 2, three stages) both reach the sample bus in cycle 5.
     - medium
     - Slots are counted in each row's own ``seq_`` frame, and the merge has exactly one
       register stage per row running north, so the row delays cancel.
     - ``+test=workload``, which checks every tag and sample against the model with all tiles
       busy.
   * - DR-5
     - A C increment of 1.25 ticks per block gives whole delays 20, 21, 22, 23, 25. The rise
       of 2 cannot be compensated by the funnel and its one-bit step flag.
     - medium
     - Only a rise of exactly one tick between blocks is a step. Any other change reads the
       plain delayed ticks with no zeroed sample, and the model does the same.
     - ``+test=delay_limits``, with the largest legal increment, rises of 2 and falling delays.
   * - DR-6
     - A four-write packet is pushed in command cycles 11 to 14 and ``cmd_rst_n`` falls in
       cycle 13, so two writes land and two are lost. A burst that starts right after reset
       is decoded from its third word, and one tail in 256 passes the CRC.
     - medium
     - A packet crosses whole, as one FIFO entry, only after its CRC passes. A header is
       taken only after a sampled idle cycle, and bursts that start within 4 ``cmd_clk``
       cycles after ``cmd_rst_n`` rises are dropped.
     - ``+test=commands`` (bad CRC, back-to-back packets, ``cmd_rst_n`` in each cycle of a
       packet, bursts 1, 4 and 5 cycles after reset) and ``+test=reset_cmd``.
   * - DR-7
     - ``core_rst_n`` is held low at power-up with no writes. The configuration clock gate
       never opens, so its flops keep X and drive X read addresses.
     - medium
     - Every clock-gate enable includes the synchronized reset.
     - ``+test=reset_both`` from a random start state, and the four-state reset simulation
       (``make reset-xcheck``), which fails on a copy whose configuration gate misses the
       reset.
   * - DR-8
     - A line starts right after the clear with delays near 200 ticks. Blocks 0 to 24 read
       cleared words of zeros, every accumulator sits at -64 and the CIC gives -4096 for
       about 25 samples per beam.
     - medium
     - The clear writes 0x5555_5555_5555_5555, a zero-mean pattern that the CIC nulls. The
       specification and the model read it for every tick before tick 0.
     - ``+test=cleared_memory``, a line over cleared memory after power-up and after a reset.
   * - DR-9
     - The macro's Liberty charges 1.345 pJ on every edge of both clocks, 6.05 mW at
       1.125 GHz. With the 2 mW that sign-off adds, 16 macros draw about 129 mW and a spine
       row about 33 mW in 50 x 95 um, where the plan assumed 32 mW in all.
     - high
     - The spine's straps and bumps are sized for about 8 mW per macro. The IR-drop split of
       0.5% in the tile and 1.5% at the top stays.
     - Sign-off ``ir`` at the top, with the bump sites as sources.
   * - DR-10
     - One clock trunk up the spine with a tap per row costs about 45 ps per row on M7 at SS,
       so row 3 is clocked about 135 ps after row 0, beyond the 100 ps skew limit.
     - high
     - A vertical H-tree from the spine's midpoint with equal branches to the four row taps.
     - Sign-off ``clocks`` at both levels, and the flat insertion and skew script over both
       levels at SS, FF and TT (``make flat-timing``).
   * - DR-11
     - At SS a scan flop's clock-to-output, setup, uncertainty, 40 ps of tile skew and OCV
       leave about 660 ps of logic per stage, not 700. Paths between levels, with 100 ps of
       skew, leave about 580 ps.
     - medium
     - 650 ps of logic per stage inside a tile. Paths between the levels go register to
       register with no logic.
     - Sign-off ``slack`` (setup at SS) at both levels, with scan flops, clock gates, OCV and
       uncertainty.
   * - DR-12
     - About 1,500 boundary bits go rising edge to rising edge between tile and spine. With
       60 ps of skew each is 30 to 37 ps short of hold at FF and needs about three delay
       cells, about 4,500 cells beyond the top's estimate.
     - medium
     - A tile's port registers and the spine registers facing them stay within 20 ps of each
       other at every corner. The remaining hold buffers are counted in the top's size.
     - Sign-off ``slack`` (hold at FF) at both levels, flat hold timing at FF across both
       levels (``make flat-timing``), and the top's cell count in the run records. The
       20 ps spread between port registers is not met (see the README).
   * - SR-1
     - Reads take one element per cycle and the writes two, so a fixed lead of 32 elements
       cannot hold. With writes of elements 32 + 2n and 33 + 2n in cycle n, cycle 32 reads
       and writes element 32 in the same macro at the same address. The project's model
       returns clean old data while the real macro may not.
     - high
     - In the cycle that reads element e, the feeder writes element
       j = ((e mod 32) + 16) mod 32 of one macro and 32 + (j xor 1) of the other, always
       another address. The memory model stops the simulation on a same-address read and
       write.
     - The memory model's assertion, in every bench run, and ``+test=workload``.
   * - SR-2
     - Two line marks 20,003 ticks apart put the second on tick 3 of a block. Waiting for the
       next block delays that line by 0 to 7 ticks (up to 50 ns) from line to line and from
       one block to another on the chip, and restarting the frame breaks the sums, the write
       groups and the merge slots.
     - medium
     - Frames run freely. The line starts at the next block boundary, and the ticks waited
       are added to every delay of the line, in the RTL, the model and the legal delay range.
     - ``+test=line_phase``, with a mark on each of the 8 tick phases of a block.
   * - SR-3
     - The neighbours launch and capture at 595 ps of insertion. With this block's boundary
       flops at 495 ps, an element bus path has 409 ps, not 510, and sample bus data launched
       at 495 ps through 60 ps changes before the link captures at 595 ps.
     - high
     - The port delays are counted from the port registers' mean clock arrival, and the
       boundary registers are balanced towards the neighbours, at a mean of 580 ps. The
       15 ps that remain are taken from both budgets, as the specification derives
       (section 13.2, Element bus and sample bus).
     - Sign-off port budgets (``sdc`` and ``slack``) at SS and FF, with the top's port delays
       tightened by the 15 ps of balance (input ``-max`` 370 ps, output ``-min`` of
       -15 ps), and the top's clock report: at SS the element-bus registers are clocked at
       584 to 587 ps and the sample-bus registers at 579 to 580 ps.
   * - SR-4
     - Line N is armed and the controller sends line N+1's parameters before ``elem_line``.
       They reach tiles 0 to 3 first, so line N runs with N+1's delays in half the tiles, and
       a start between two payload words splits one packet.
     - high
     - A line command copies the pending bank into an armed bank, and the line start copies
       the armed bank into the active bank. A second line command while armed copies again.
     - ``+test=param_bank``, with writes after a line command, two line commands before a mark
       and a write that meets the mark.

3 Third review: entry stage
===========================

The entry stage was added after the RTL freeze, between the packet FIFO's read side and the
sequencer, because the one-cycle path between them missed setup on the top's global routes by
146 ps. It was reviewed against the command, bank, line-start and reset rules of the
specification and the datasheet, with DR-1, DR-2, DR-6 and SR-4 in view. Each case was worked
cycle by cycle and run in a short simulation of the command path (receiver, FIFO, entry stage
and sequencer with their resets), and the timing case was read from the top's flow on the
changed RTL. Cycle numbers below are ``core_clk`` cycles of that simulation. The bench runs
were repeated on the changed RTL, and all eleven pass.

The findings are listed below in the format of section 2.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - TR-1
     - The top's flow on the changed RTL places the stage's valid flop, load gate and clock
       gate at 42 to 47 um from the south edge, against the sequencer's cells (3 to
       42 um), and its data flops at 104 to 117 um, while the FIFO's read pointers sit at
       290 um. The path from the read pointer through the FIFO's valid compare and the
       stage's load gate to the clock gate's enable therefore still crosses about 245 um
       in one cycle. The gate's clock arrives 172 ps before the launching flop's and the
       gate needs 54 ps of setup, so the global route misses by 159.7 ps on the gate's
       enable and by 25.3 ps on the valid flop, where the frozen RTL missed by 146 ps. The
       registered take still runs from the south end to the read pointer in one cycle, with
       more than 50 ps in hand.
     - high
     - Fixed in the flow. The miss came from the repair of slew and setup, which drove the
       long wire from the FIFO's compare with a delay cell (HB1xp67, 40 fF at a 746 ps slew,
       305 ps). The delay cells now serve hold repair alone, and on this RTL the global route
       meets setup (+51.7 ps at SS, run 08). The specification no longer says that the stage
       sits halfway down the spine.
     - The top's setup report after global routing, and sign-off ``slack`` at SS.
   * - TR-2
     - The sequencer takes entry E in cycle T. The stage loaded E again at the end of T and
       shows it in T + 1, when the registered take holds the sequencer off and keeps the
       stage from loading. The FIFO moves on at the end of T + 1, the stage is empty in
       T + 2 and shows the next entry from T + 3. Correct, no entry is taken twice or
       skipped. A copy of the stage that also loads in the take's return cycle takes an
       entry twice and loses the one behind it (from a line command, a write, a line
       command and a write queued in a hold it takes the first line command twice and loses
       the second), and all eleven bench runs still pass on that copy.
     - medium (test gap)
     - None in the RTL. A bench case is needed in which a repeated or lost entry changes
       what the tiles run, for example distinct banks written between line commands that
       wait behind one hold.
     - ``+test=entry_queue``: four entries wait behind each of four line-start holds, line
       commands and writes of registers that no later write touches, so every lost entry
       but a line command with another one behind it changes a later line. The faulty copy
       of the stage loses the first queue's second line command and fails this run alone
       (sign-off fault ``entry_stage_reload``). A repeated entry shows only through the
       entry that it displaces.
   * - TR-3
     - A line command, a four-word write, a line command and a one-word write wait through a
       line-start hold. They are taken in cycles 635, 638, 643 and 657, in order, each once.
       The third waits for the write's last word (cycle 643), so its copy to the armed bank
       follows that word. Five line commands pushed during a hold that outlasts them give
       four takes, because the fifth finds the FIFO full. Correct, takes are three cycles
       apart at the least and the stage adds no capacity, as the specification states.
     - none
     - None needed. The specification is corrected.
     - ``+test=commands`` (seven packets during a hold, a full FIFO with the write pointer
       on each entry).
   * - TR-4
     - A line command just before the deadline. The command side pushes 8 ns after the CRC
       word, the pointer crosses in two core edges and the stage takes one more, so the
       earliest take is in the third core cycle after the push, and a take two cycles before
       the mark arms it. The mark is sampled on a core edge, so the phase of the clocks adds
       no spread beyond their trees' difference, and a line command arms the mark exactly
       when its CRC word is sampled more than 8 + 4 x 0.8888 = 11.56 ns before the beat. A
       late synchronizer adds one cycle and a write taken at the end of a hold as the line
       command is pushed adds two, 14.2 ns in all. Over 2,400 leads and four clock phases
       the mark was armed from 11.58 ns on and never at 11.47 ns or less, and with the write
       ahead a lead of 12.44 ns still missed it. Correct. The specification's 11.55 and
       14.3 ns and the datasheet's 10 and 20 ns hold, and every tile starts the same line.
     - none
     - None needed. The specification is corrected.
     - ``+test=line_race`` checks the datasheet's 10 and 20 ns and accepts either line in
       between. No bench run checks the 11.55 or 14.3 ns figures.
   * - TR-5
     - A write queued behind a line command during a line-start hold. The line command is
       taken in the first cycle after the hold, the write three cycles later, and its first
       word reaches the pending bank after the tiles have copied the pending bank into the
       armed bank. A write ahead of a line command holds the take until its last word has
       been issued. Correct, the write is in the armed bank only when it was sent before
       the line command (SR-4, DR-2).
     - none
     - None needed. The specification is corrected.
     - ``+test=param_bank`` (writes after a line command, two line commands, a write that
       meets the mark) and ``+test=commands`` (a write and three line commands in a hold).
   * - TR-6
     - A four-word write waits in the stage through a hold that ends with its take in
       cycle 635, and ``cmd_rst_n`` falls so that the FIFO's read side enters reset in one
       of the cycles 632 to 640 (160 runs over 40 clock phases). With the reset from
       cycle 635 the sequencer takes the write in the reset's first cycle and issues all
       four words, and with the reset from 634 or earlier the write is lost whole. No run
       split the write or took it twice. Correct, as the specification's reset section
       states (DR-6).
     - none
     - None needed. The specification is corrected.
     - ``+test=reset_cmd``: a four-word write waits in the stage through a hold (w = 7),
       and ``cmd_rst_n`` is first sampled from 30 ns before its take to 8 ns after, in
       eleven lines. The write must be lost when the read side's reset can come before the
       take cycle, applied when it comes in the take cycle or later, and either, but whole,
       in between (4.4 to 1.8 ns before the take). Each cut form of the write differs from
       both outcomes. A stage that keeps its entry through the reset fails this run alone.
       ``+test=commands`` puts ``cmd_rst_n`` on a packet's words and the cycles after them.
   * - TR-7
     - ``core_rst_n`` falls around the take of a four-word write (33 delays at three clock
       phases). The sequencer enters reset four cycles before the FIFO's read side and the
       stage, which go on showing the entry, but its registered take stays 0, so nothing is
       taken. After release it leaves reset four
       cycles before the stage, and the stage showed no entry in the cycles after release.
       Correct, a packet is applied whole or the reset clears every bank.
     - none
     - None needed. The specification is corrected.
     - ``+test=reset_core`` (a line command in the first ``cmd_clk`` cycle after release),
       ``+test=reset_cross`` (a write's CRC word in each of 24 cycles around the reset),
       ``+test=reset_both`` and ``+test=cleared_memory``.
   * - TR-8
     - The stage's data flops sit behind a clock gate whose enable is the load and whose
       test enable is ``scan_en``. The enable has no reset term and the data flops no reset,
       so they hold X after power-up until the first load, but they are read only behind
       the stage's valid flop, which resets. In shift mode ``scan_en`` opens the gate, and
       the placed netlist has the stage's flops on a chain with ``scan_en`` on SE. The
       specification's scan and clock-gating section says that every gate's enable
       includes the synchronized reset, which holds neither for this gate nor for the
       FIFO's entry gates and the sequencer's entry copy.
     - low
     - The specification should state that a gate whose flops are read only behind a
       reset valid flag has no reset term.
     - ``make reset-xcheck`` (passes with the stage: no unknown output and no gate with an
       unknown enable), and the scan flush of the top, which this review did not run.

4 Release 1.1: CRC of the cable link
====================================

Release 1.1 checks the CRC word against the CRC-8 of ITU-T I.432.1, with a final XOR of 0x55
(Parrot-RBF Interface datasheet, section 6.3). The change was made as an ECO on the routed top
of release 1.0, and its patch goes onto a copy of release 1.0's sources. The cases below were
worked through the patched receiver and the ECO'd netlist.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - No.
     - Case
     - Severity
     - Fix
     - Cover
   * - ER-1
     - A packet that carries the plain CRC-8 of release 1.0 must be dropped whole. The old
       and the new CRC differ in bits 0, 2, 4 and 6 of every CRC word, so no packet passes
       both rules.
     - high
     - The comparator takes the CRC register XORed with 0x55.
     - The CRC phase of ``+test=commands`` in the patched copy: plain CRC-8 writes of one to
       four words and line commands, the old datasheet examples among them, each between two
       good packets. A receiver that accepts both CRCs passes the eleven other runs and fails
       this one.
   * - ER-2
     - A single-bit error anywhere in the CRC word must still drop the packet: bits 7:0
       through the new comparison, bits 15:8 through the zero check of release 1.0.
     - medium
     - None needed beyond ER-1.
     - The same phase flips each of the 16 bits of the CRC word once.
   * - ER-3
     - The CRC register's next state shares the XOR of three of the inverted bits with the
       comparator, so the ECO must invert those bits at the comparator's input alone.
     - high
     - The ECO inverts bits 2, 4 and 6 by an inverter in front of the comparator's loads,
       and bit 0 by swapping the two polarities of the word bit at its comparator cell.
     - Sign-off ``equiv`` against the patched RTL's netlist and ``rtl`` against the patched
       RTL, on the ECO'd netlist.
   * - ER-4
     - The four-state reset check sends a line command. With the old CRC word the patched
       receiver drops it, no line runs and the outputs are judged only while idle.
     - medium
     - The check's line command carries the new CRC word in the patched copy, and a phase in
       which no sample reaches the bus fails.
     - ``make reset-xcheck`` on both releases (796 samples each).

5 Release 1.2: element history
==============================

Release 1.2 moves the compensation's element history, 4 bits per element and beam, out of a
64-stage shift register that is clocked in every cycle and into 8 columns of 8 stages behind
8 clock gates, read through a one-hot multiplexer by a rotating column pointer. The change was
reviewed against the tile frame, the steps, the compensation, the tile floorplan, the scan and
clock-gating rules and the resets of the specification, and against the tile's RTL. Each case
was worked through cycle by cycle. The setup and hold figures below were read from the routed
tile of release 1.1 with extracted wires (setup at SS, hold at FF), and the power figures from
the per-instance table of the tile's power check on release 1.1. Nothing of the new design was
built or simulated.

The following cases hold as planned. An entry written in cycle t is read in cycle t + 64,
because its column shifts on the edges that end cycles t + 8 to t + 56 and reaches stage 7
before cycle t + 64. A step is found against the entry read from stage 7 while the new entry
goes into stage 0 of the same column, so a read never meets the write. The pointer runs free
of ``frame_cycle``, so a frame mark does not change the column that is read. In shift mode
``scan_en`` opens every column gate, and the 8 pointer flops are scan flops. History reads of
inactive blocks never reach the pins, because ``out_valid`` and ``out_data`` need a bank filled
by an active block, and a line start reads the CIC and halfband state as cleared. After
power-up the history holds X in both designs until a line's first block has rewritten it. The
power estimate was recomputed. The plan's own figures give 16.84 - 3.17 - 0.79 = 12.9 mW. The
per-instance table gives about 12.4 mW (12.3 to 12.9 mW), because the 2,048 history flops are
44% of the 4,659 flops on the ungated clock, whose leaf buffers draw 3.17 of the tree's
3.94 mW, and not the 23% of all flops that the plan counts. The estimate is therefore plausible
and meets the 13.5 mW goal. The findings are listed below in the format of section 4.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - No.
     - Case
     - Severity
     - Fix
     - Cover
   * - HR-1
     - The plan claims that history reads that differ from the old design's are never used.
       They are. Reset is released at cycle 0 with the pointer on column 0. In cycle 56 the new
       design reads the entry written in the last reset cycle and the old one the entry of
       cycle -8, with ``first_block`` = 0 in every idle cycle. These values enter the
       accumulators, the block buffer, the CIC integrators and the halfband state, and
       vanish only at the pins. A block with ``first_block`` = 0 and a running line reads
       entries from its line's first block. The first block needs a ``seq_frame`` after
       reset and a ``seq_start``, so its entries are written 70 cycles or more after release
       at the tile and more than 160 cycles after release at the top. With two ``seq_frame`` marks less than 64 cycles
       apart, which the interface does not allow, the first block is cut short and the next
       block reads entries from the reset.
     - low
     - The plan should claim equal pins, not equal state, given frames every 64 cycles and a
       ``seq_start`` only after a frame since reset. The history's own property is that
       ``oldest`` in cycle t equals ``entry`` of cycle t - 64 when reset is 0 in cycles
       t - 64 to t - 1.
     - A formal proof of that property under ``tests/cases/history/`` (one bit wide, with a
       one-hot pointer after any reset) and a unit testbench there against a 64-stage
       reference, with resets of 1, 23 and 70 cycles. ``+test=reset_core``,
       ``+test=reset_both``, ``+test=cleared_memory`` and the four-state reset check.
   * - HR-2
     - The plan's timing argument cites the tile's +39.8 ps, which is set in the delay
       evaluator. The paths through the new multiplexer start from a slack of +176.2 ps
       (``history[63]`` to ``history[0]`` of beam 0, where the carry bits are formed) and
       +210.0 ps (to ``value_zero``). The pointer's select drives 33 loads across all eight
       beams and needs a buffer stage (40 to 60 ps). The AND-OR adds two levels (about 95 ps
       at SS) and ``entry`` now loads 8 head flops (15 to 25 ps). The carry path is left
       with about -14 to +26 ps.
     - medium
     - None taken. The trial layout (run 13) met setup by +42.0 ps at SS after routing,
       with every worst path still in the delay evaluator, so one pointer serves both beam
       halves. Two copies (8 flops, 2.9 um²) and a read registered one cycle ahead (32
       flops, 11.7 um²) stay the fallbacks.
     - Sign-off ``slack`` (setup at SS) on the tile, and the tile's placed setup report for
       paths from the pointer.
   * - HR-3
     - Each column gate clocks 256 flops spread over all eight beams. The largest gate of
       release 1.1 clocks 96 flops of one beam through two buffer levels. In the released
       tree at SS the history flops are the earliest sinks (145.9 ps) and the gated filter
       branches the latest (187.3 ps rising, 190.8 ps falling), against the 200 ps budget
       inside the tile and its 40 ps of skew. Eight deeper gated branches that span the
       tile move 2,048 sinks from the early end to beyond the late end.
     - medium
     - None taken. In the trial layout (run 13) the tree's latest sink was 163.4 ps and
       its skew 39.2 ps at SS, against 166.6 and 38.4 ps on release 1.1's tile, so one gate
       per column is kept. Two gates per column (2.1 um² more) stay the fallback.
     - Sign-off ``clocks`` on the tile and the flat insertion and skew script
       (``make flat-timing``) at SS, FF and TT.
   * - HR-4
     - The head stage takes ``entry[1:0]`` straight from ``low_line`` through one inverter.
       At FF this path has +13.9 ps of hold (``low_line[4][13]`` to beam 6's
       ``history[0][1]``, clocks at 96.8 and 116.1 ps). A head on a gated branch 9 to 23 ps
       later leaves about -10 to +5 ps. Scan chains stitched by location also hop between
       the column clocks and the free clock.
     - low
     - None in the RTL. Hold repair mends it: the tile's hold at FF is +6.9 ps in sign-off
       (run 14), as on release 1.1.
     - Sign-off ``slack`` (hold at FF) in ``func`` and ``shift``, and the scan flush.
   * - HR-5
     - The floorplan script keeps the released die of 105.840 x 88.560 um for cell areas
       from 4,638.75 to 4,677.56 um². Above it the die becomes 106.272 x 88.560 um, which is
       9,411.4 um² against the tile's die-area goal of 9,400 um². The plan's additions come
       to 20.8 to 27.2 um² (an 8-way AND-OR of two AO222x2, AO22x1 and OR3x1 at 0.57 um² a
       bit for 32 bits, 8 ICGx1, 8 pointer flops at the SDFHx1 area, 16 small gates). With
       HR-2 and HR-3 the cell area comes to 4,666 to 4,672 um², 5 to 11 um² below the edge. A multiplexer
       mapped to AND2 and OR trees (0.99 um² a bit) adds 38 um² and crosses it, and so does
       16 columns of 4 (about 52 um²).
     - medium
     - The specification (section 9.1) gives the window, and the multiplexer is an explicit
       AND-OR of the one-hot pointer. The tile synthesizes to 4,672.6 um², 5.0 um² inside
       the window, and keeps the released die. Four columns of 16 (about 14 um²) stay the
       fallback.
     - The floorplan's outline report after the first synthesis, and the sign-off goal
       ``die_area_um2``.
   * - HR-6
     - ``WIDTH`` is fixed at 32, while ``BEAMS`` may be 6 to 8. ``COLUMNS`` and ``ROWS`` are
       free, while the delay must be exactly 64 cycles and ``oldest`` = ~stage 7 is right
       only for an even ``ROWS``. The other tile modules call the test enable
       ``gate_test``.
     - low
     - The tile sets ``WIDTH`` to 4 x ``BEAMS``. The read takes the last stage inverted
       for an even ``ROWS`` and as it is for an odd one, and the tile uses 8 x 8. The test
       enable is named ``gate_test``.
     - The unit testbench under ``tests/cases/history/`` at 8 x 8 (width 32) and 4 x 2
       (width 5), and its proof at both.

The plan was taken with the changes above. A trial layout of the new tile (run 13) and the
tile's sign-off (run 14) gave 12.71 mW at TT on the workload, against 16.84 mW, with setup
+47.2 ps at SS and hold +6.9 ps at FF. The history's own property of HR-1 is proved for all
inputs in ``tests/cases/history/``. The proof and the bench pass a copy whose gates leave the
reset out of their enable, so the rule that every gate's enable includes the reset is proved
apart, for every clock gate of the tile's RTL, by ``make gate-reset``.

6 Release 1.3: tile mask of the line command
============================================

Release 1.3 makes a line command copy the pending bank into the armed bank only in the tiles
whose mask bit is set, as an ECO on the routed top with the tile unchanged. In the cycle of
``seq_arm`` the sequencer puts the command's mask (``entry_data[79:72]``) on ``cfg_write``, and
the top gates each tile's pins as ``seq_arm`` = ``bus_arm`` AND the tile's bit and ``cfg_write``
= the bit AND NOT ``bus_arm``. The change was reviewed against the Parrot-RBF Interface
datasheet (sections 3.1, 6.2, 6.5, 7.2, 8, 9 and 11), the specification (sections 8, 11 and
13), the RTL of the sequencer, the spine rows, the top and the tile's configuration, and the
records of the surviving mutant (runs 10 and 16). Each case was worked cycle by cycle and then
run on a copy of the RTL with the two changes: the twelve bench runs, the four-state reset
check, and a short directed simulation that reads every tile's banks. Nothing was synthesized,
laid out, timed or proved, and the scan flush was not run.

The following cases hold as planned. With mask 0xFF every tile pin carries release 1.2's value
in every cycle. A line command is taken only while ``busy`` is 0, so release 1.2 drove
``cfg_write`` to 0 in the arm cycle, and the gate now turns the mask's ones into that 0, while
``seq_arm`` passes as before. In every other cycle ``bus_arm`` is 0 and both pins are
unchanged. All twelve runs, whose line commands carry 0xFF, pass on the copy. A mask travels in
the row register that carries its arm pulse, and takes are three cycles apart at the least, so
two pulses and their masks never meet in any row. After a core reset the directed simulation
wrote C of beam 0 to 0x1000 + t in each tile t, and a line command with mask 0x0F left the
armed C at 0x1000 to 0x1003 in tiles 0 to 3 and at 0 in tiles 4 to 7. New values 0x2000 + t, a
line command with mask 0x33, a write of 0x3000 to tiles 0 and 2, a line command with mask 0x0F
and one with mask 0x00 then left 0x3000, 0x2001, 0x3000, 0x2003, 0x2004, 0x2005, 0 and 0, after
3, 3, 2, 2, 1, 1, 0 and 0 arm pulses at the tile pins since the reset. The next mark loaded
these values into the C accumulators of all eight tiles, and a later line command with mask
0x00, sent after new writes, started the following line on the same banks. No tile pin saw
``seq_arm`` and ``cfg_write`` in one cycle. Write words leave the sequencer one cycle before
the arm at the latest and four cycles after it at the earliest, so the bits that ride with the
arm are the mask alone and never a write once the gate clears them. Without the gate every line
command writes the sequencer's stale ``cfg_data`` into the pending register after the last
write's last word, and ``param_bank``, ``delay_limits``, ``commands``, ``line_phase`` and
``entry_queue`` fail, so the gate is covered already.

The mask does not move the arm pulse, so the take rules around a mark and the hold of the
datasheet's section 8.3 are those of release 1.2, and ``+test=line_race`` passes. A second line
command taken one cycle before the sequencer sees an armed mark in cycle M reaches the armed
banks of its own tiles from cycle M + 6 in row 3, long before the copy at the end of the hold.
A line command is one FIFO entry with its mask, so a command reset applies or loses it whole
and keeps every armed bank. A core reset clears ``seq_arm`` and ``cfg_write`` on the
sequencer's first reset edge, the rows carry the zeros north with ``seq_reset``, and every
armed bank read 0 afterwards. A line command with mask 0x7D then left tiles 1 and 7 on that
bank. While the sequencer is in reset and the entry stage still shows an entry (TR-7),
``take_line`` can be 1, but the new AND term takes the D input of ``seq_arm``, which holds NOT
``reset``, so no mask leaves the sequencer then. The gates hold no state and need no reset. In
shift mode the tile's ``arm_q`` and ``write_q`` are scan flops that take the chain, not the
pins. The four-state reset check passes on the copy with line commands of mask 0xFF, 0xFD and
0x00. The findings are listed below in the format of section 4.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - No.
     - Case
     - Severity
     - Fix
     - Cover
   * - TM-1
     - Up to release 1.2 the datasheet says that a line command's mask field is not used, so a
       controller may send it as 0 (0x4000 0x000E). Release 1.2 copies the pending banks in
       every tile. Under the plan no tile copies them, and every tile runs the bank it armed
       last. After a core reset that is the reset bank, whose delays equal the wait w (0 to
       7 ticks) for every element, below the legal 12 ticks, so every sample is unspecified.
       The claim that 0xFF behaves as release 1.2 holds exactly, but only for 0xFF.
     - medium
     - The release table and section 6.2 state that from release 1.3 the mask selects the
       tiles and that a line command for every tile carries 0xFF, and the integration notes
       ask for the link controller's mask to be confirmed. Giving 0x00 the meaning of every
       tile would keep such controllers working, at the cost of the planned restart on kept
       banks.
     - The phase of TM-3, with a line command of mask 0x00 after writes, and the twelve runs
       unchanged on the patched copy.
   * - TM-2
     - The plan rewrites the datasheet's sections 6.2, 7.2 and 8.1 only. Other statements
       become false: ``seq_arm`` reaches every tile (section 3.1), a write takes effect in the
       first line whose line command is delivered after it (7.2), a second line command
       makes the line run with the parameters complete at it (8.3 and 11), and a line command
       copies every pending bank (specification, section 8). With a line command of mask
       0x33, a write to tile 4, a line command of mask 0x0F and a mark, tile 4 runs the first
       copy without the write.
     - medium
     - The datasheet's sections 3.1, 6.2, 7.2, 8.1, 8.3, 9.2, 11 and 12 and the specification's
       sections 8, 13.1 and 13.3 are rewritten for an armed bank per tile, with the rule that
       a tile left out of every line command since a core reset gives unspecified samples.
     - The documents of the patch, read against the phase of TM-3.
   * - TM-3
     - The bench cannot see the mask. All twelve runs pass on a copy whose tiles take
       ``seq_arm`` without the mask, which is release 1.2's arm, because every good line
       command carries 0xFF. The bench already has twelve runs, the most that sign-off's
       bench takes, and it sees a tile's banks only through samples, which are unspecified
       while the tile holds the reset bank. The vector generator keeps one armed bank for all
       tiles, copies it from the pending banks at every line command and drops it at every
       line start, so it cannot predict a kept bank.
     - medium (test gap)
     - The generator keeps an armed bank for each tile, which lasts across line starts and
       clears at each core reset. A phase of an existing run first arms every tile with a
       legal bank of its own (mask 0xFF) and then uses masks whose outcome differs in every
       tile.
     - A phase of ``+test=param_bank``: writes to every tile, mask 0xFF, a mark. New C in
       every tile, mask 0x33, a write to tiles 0 and 4 (mask 0x11), mask 0x0F, a mark, after
       which tiles 0 to 3 run the second copy (tile 0 with the write), tiles 4 and 5 the
       first without it and tiles 6 and 7 the first line's bank. New writes, mask 0x00, a
       mark, which repeats the second line's banks. The phase must fail on the copy above,
       with one tile's arm gate stuck open and with one bit of the sequencer's mask stuck
       at 1.
   * - TM-4
     - The plan expects release 1.2's survivor, the reset left out of ``u_armed_gate`` of beam
       5 in tile 1, to become visible, since tile 1 outside a mask must run with zeros. No
       bench run can see it. A line command copies the whole bank, so the mutant differs only
       while no line command has included tile 1 since the core reset, and then the design
       runs the reset bank, whose samples are unspecified in every beam (TM-1). On the copy
       with the mutant, beam 5 kept C = 0x1234 and SX = 0x0155 through a core reset and a line
       command of mask 0x7D, against 0 in the design. The model finds these values legal and
       the reset bank illegal at every wait.
     - low
     - None in the RTL. The survivor stays argued, now on the unspecified samples of a tile
       that no line command has armed since the reset. The four-state reset check sends its
       line command with mask 0x00 (0x4000 0x000E), so that every tile runs its banks as the
       reset left them.
     - ``make reset-xcheck``. With mask 0xFF it already fails the mutant in release 1.2
       through bit 0 of tile 1's read addresses, unknown from the release until the line
       starts (881 of 2,100 cycles), but not at the block's pins. With mask 0xFD it also
       shows ``smp_data`` unknown in 33 samples of tile 1 in a release phase, with mask 0x00
       it fails in all 2,100 cycles, and with either mask it passes the patched design.
       ``make gate-reset`` proves the tile's gates apart.
   * - TM-5
     - The plan calls the change a metal-only ECO on the routed top. The routed top of
       release 1.2 (run 16) holds no spare cells, so on that database the 28 cells go in
       place of fillers, as the three cells of release 1.1's ECO did (run 11), and the change
       reaches the base layers.
     - low
     - The plan names its database. On release 1.2's top the change is an ECO with cells in
       place of fillers. On a top rebuilt with spare cells first, the ECO starts from that
       database, and the spares within reach must hold 8 AO21 beside the sequencer's
       ``cfg_write`` registers, 2 AND2 at each tile's pins and an inverter in each row. The
       frozen check's targets (cells added, none moved) follow from the final gate count.
     - The ECO configuration's ``frozen`` check.
   * - TM-6
     - The gates break the rule that every path between a tile and the spine goes register
       to register with no logic (specification, sections 13.1 and 13.3, and the datasheet's
       section 3.1). In the routed top each tile's ``seq_arm`` and ``cfg_write`` come from the
       row register's QN through an inverter and repeaters. An AND2x2 adds about 37 to 52 ps
       at SS (20 ps input slew, 5.8 to 11.5 fF) and the inverter of ``cfg_write``'s gate about
       20 ps, against the 608 ps that the specification leaves between the levels for a path
       that is otherwise a wire, an inverter and repeaters. By this estimate setup keeps room
       and hold gains, so the rule is broken but not the timing.
     - low
     - The rule is amended with the gate level and its delay. The gates can use the QN
       outputs: ``seq_arm`` as a NOR2 of the arm's and the bit's QN, ``cfg_write`` as a NOR2
       of the bit's QN and the existing arm inverter's output, 16 NOR2 in all, in place of
       the inverters.
     - Sign-off ``slack`` (setup at SS, hold at FF) on the ECO'd top, and ``make
       flat-timing`` across the boundary.

The patch and the ECO then took the findings as follows (runs 18 and 19). The datasheet and the
specification describe the mask (TM-1, TM-2), and the chip team must confirm the controller's
mask. The phase of TM-3 is in ``+test=param_bank``. The patched copy passes it, and main's RTL
fails it where tiles 6 and 7 run the bank of the line marked at tick 810 in place of the one
they armed. The armed-bank gate's mutant survives the bench, as TM-4 shows it must, and the
patched copy's four-state reset check, with its line command of mask 0, fails on it in all
2,100 cycles (``make eco-reset-mutant``). Both levels were laid out again with spare cells
before the ECO (TM-5), and the ECO changes connections only. The NOR2 gates of TM-6 took the
row registers' QN outputs round the SRAM pairs on M2 to M5, which broke the slew limit at
seven pins by up to 43 ps, so the ECO puts an AND2 at each tile pin on the nets that reached
it, with an inverter of the arm before the write pin's AND2. The specification's rule now
names those gates, and sign-off's slack check and the flat timing check pass on the ECO'd
top.

From release 1.4 the mask is part of main's RTL, model and vector generator, in place of the
patch and the ECO. The phase of TM-3 runs in ``+test=param_bank`` on main, the four-state
check of TM-4 fails on the armed-bank gate mutant on main (``make reset-mutant``, in CI and in
``make signoff``), and the gates of TM-6 are synthesized, placed and timed with the top's own
logic, so sign-off's slack check and the flat timing check of the top cover them.

7 Release 2.0: the 1.2 GHz grade
================================

Release 2.0 moves ``core_clk`` from 888.8 ps to 833.3 ps at SS, 0.63 V and 100 C. The front
end's ticks follow at one eighth of it (150 MHz), every beam gives 16-bit samples at
18.75 MS/s, the block still emits one sample per cycle and ``cmd_clk`` stays at 4.0 ns. The
plan is the specification's clocking, budgets and derived sizes at 833.3 ps with its section 15
(Speed grades), the constraints of both levels with a ``func`` period of 833.3 ps, and the
sign-off configurations with their port budgets and limits. It was reviewed against the
requirements' targets, the RTL of both levels, release 1.4's Parrot-RBF Interface datasheet and
integration notes, the top's flow settings and the records of runs 21 to 26. Every figure of
the specification's section 15.2 and of the cases below was recomputed by hand. Nothing was
synthesized, laid out, timed, simulated or signed off for this review, so the measured figures
below are those of the runs they name, on release 1.3's or 1.4's layouts, at 888.8 ps or timed
at 833.3 ps without a new layout (run 26).

The following cases hold as planned, or hold but for the findings that they name.

Inside the block the element bus keeps 833.3 - 355 = 478.3 ps of the period and the sample bus
833.3 - 445 = 388.3 ps. After the 25 ps uncertainty and the neighbours' offset d the element
bus has 833.3 - 25 - 355 - d from pin to register, 384.3 ps at the plan's d of 69 ps and
379.4 ps at the 73.9 ps that run 21's layout gave at SS. The sample bus's setup is checked
against an output ``-max`` of 445 ps without d, which leaves 363.3 ps from the register's
clock to the pin, and its hold asks the same path for d + 8 ps at FF (39.1 ps with run 21's
31.1 ps), which the period does not touch. Run 21's sign-off slacks at SS, +136.3 ps on the
element bus and +192.2 ps on the sample bus, less 55.5 ps leave +80.8 ps and +136.7 ps, and run
26 found no miss on either bus. The tile's constraints give the spine side
200 + (833.3 - 25 - 20 - 200 - 80) / 2 = 454.15 ps, which the tile's sign-off configuration
states as 0.454 ns, and leave the tile 833.3 - 25 - 454.15 = 354.15 ps, its own 80 ps, its half
of the 508.3 ps and the 20 ps of port skew. Run 25's tile-edge spread (11.1, 13.7 and 10.8 ps
at SS, FF and TT) does not depend on the period and lies inside the 20 ps. The top's test pins
(GR-1) and the half-cycle read pins (GR-7) do not hold.

The read round trip passes five registers in the RTL, all in the tile's own row. They are the
tile's output register (``rd_en``, ``rd_addr_0`` and ``rd_addr_1``, launched by the edge that
starts frame cycle e + 2), the falling-edge flops of ``rbf_delay_ram`` half a cycle later, the
macro's read on the edge that starts e + 3, the data register ``read_data`` of
``rbf_delay_ram`` at e + 4 and the tile's window registers at e + 5. From the address register
to the input register that is three cycles, 2.5 ns, against the limit of six cycles, 5.0 ns.
Tile t connects only to ``u_ram_p<t>_m0`` and ``u_ram_p<t>_m1`` of its own row, so no part of
the round trip runs along the spine. A tile of row 3 has the same stages and wire lengths as one
of row 0 and is clocked from its own tap of the H-tree, so the farthest tile is no different.
From the tile's output register to the falling-edge flop there are 416.7 - 25 = 391.7 ps for
the tile's clock to pin, the channel and the flop's setup (GR-7). From the falling-edge flop to
the macro there are the same 391.7 ps less the flop's clock to output, a short wire, the skew
to the macro's clock pin and the 50 ps setup, and 416.7 - 50 = 366.7 ps of hold margin before
the 8 ps hold uncertainty. From the macro to the data register there are
833.3 - 25 - 240 = 568.3 ps for the wire and the setup, with the 218 ps access of the
typical-only model (an estimate) derated by 10%. From the data register to the window register
there is a full cycle across the tile edge, under the split of 454 and 334 ps. The feeders'
write controls reach the same falling-edge flops from rising-edge staging registers with no
logic between, also in half a cycle. Run 26 timed all of these at 833.3 ps without a miss, and
the paths across the tile edge kept +91.1 ps.

Every path between the clocks is bounded by ``set_max_delay -ignore_clock_latency`` of one core
period, 833.3 ps, with no hold check. The bound serves four kinds of path: the write pointer's
Gray bits into the core side's synchronizer, the FIFO's entries through the read multiplexer
into the entry stage, the read pointer into the command side's synchronizer, and each side's
reset into the other side's synchronizer. The entry stage loads an entry on the second core
edge after the synchronizer's first stage has taken the new pointer, so the entry data needs
less than two periods less skew and setup, and a bound of one period leaves it a whole cycle.
The paths into ``cmd_clk`` need less than its 4.0 ns. The bounds hold at 833.3 ps. In the MTBF
of the specification's section 10.3 the resolution time is 833.3 - 90 - 25 - 25 = 693.3 ps,
T_w f_clk f_data is 30 ps x 1.2 GHz x 83.3 MHz = 3.0e6 per second and exp(693.3 / 10) is
1.3e30, so the MTBF is 4.3e23 s at tau = 10 ps and 3.8e8 s (12.0 years) at tau = 20 ps, and
the ratio to 888.8 ps is exp(5.55) x 1.2 / 1.125 = 274. These figures are right for one
synchronizer of one block at the highest packet rate. On ``cmd_clk`` the 100 ps hold
uncertainty puts delay cells between every two flops, the synchronizers' stages among them,
and the 4.0 ns period absorbs them. On ``core_clk`` the figures rest on no cell between the
stages and on the assumed tau (GR-2).

The longest chain that a reset must clear is still the core reset into the command side. The
distribution register and the four row registers take 5 cycles (4.2 ns) to ``bus_reset[4]``,
the command side's synchronizer takes up to 4 ns to sample it and two more edges (8 ns) to
clear the FIFO's write side, 16.2 ns in all, so the 20 ns minimum keeps 3.8 ns. 20 ns is just
over 24 cycles of 833.3 ps (24.001), so 25 whole ``core_clk`` cycles. The command reset clears
the receiver on its second ``cmd_clk`` edge (8 ns) and the FIFO's read side three core edges
after its first (at most 4 + 2.5 = 6.5 ns), inside 20 ns and 5 ``cmd_clk`` cycles. A core
reset of 20 ns
holds ``core_reset``, and with it every tile's ``seq_reset``, for at least 25 cycles, because
the synchronizer releases it two edges after the pin rises and the distribution register
follows one edge later, against one edge after the fall. The tile needs three. Its pending bank
is cleared on the first edge after its input register takes the reset, the armed bank copies
the cleared pending bank on the second, and the active bank and the delay accumulators copy
the armed bank on the third (``rbf_tile_config``). The minimums hold, and two statements about
them do not (GR-6 and GR-8).

A line command arms the marked line only if its CRC word is sampled more than
8 ns + 4 x 833.3 ps = 11.33 ns before the element pins sample the marked beat, and with the
FIFO otherwise empty it arms it when sampled 8 ns + 7 x 833.3 ps = 13.83 ns or more before
(11.56 and 14.22 ns at 888.8 ps). Both lie between the datasheet's 10 and 20 ns (section 8.2),
with 1.33 and 6.17 ns beside, so those statements stay. After a core reset the FIFO's read
side leaves reset on core edge 7 after the pin rises, or 8 when the release misses edge 1,
between 5.0 and 6.7 ns, and a packet is kept only if ``bus_reset[4]`` is 0 before the
``cmd_clk`` edge that samples its CRC word. A CRC word on ``cmd_clk`` edge 1 (at most 4 ns) is
therefore always dropped, one on edge 2 (4 to 8 ns) as the phase decides, and one on edge 3
(after 8 ns) is kept, as the datasheet's section 9.5 states. The drop on edge 1 rests on six
core cycles lasting longer than one ``cmd_clk`` cycle, 5.0 against 4.0 ns here, and would fail
below 667 ps. The command reset's table of section 9.3, the hold of 8w + 19 cycles of section
8.3, the 10 edges to a quiet sample bus and the 131 edges to tick 0 are counted in edges and
do not change. The interval of 5 to 17 ns after which the command side sees a freed FIFO entry
(section 11) begins with two core cycles (the registered take and the pointer's update) and the
command side's synchronizer, at least 5.7 ns at 833.3 ps, and its later end can only come
earlier, so it holds. The statements that change are listed under GR-6.

At 150 MHz a tick lasts 8 x 833.3 ps = 6.67 ns, so the 256 ticks of the delay memory span
1.707 us and the legal delays of 12 to 240 ticks 80.0 ns to 1.600 us, against 1.820 us,
85.3 ns and 1.706 us at 888.8 ps. The beam spread of 56 ticks per element is 373 ns, against
398 ns. The arithmetic of section 15.2 is right, and its consequence for the delay registers
is GR-5.

The 595 ps insertion cap is 71.4% of 833.3 ps and the 100 ps skew 12.0%. A path between
registers shares the tree up to its last common buffer, so the insertion costs it nothing, and
the shorter period feels only the skew and the OCV of the unshared part, which section 13.1
counts as 40 + 10 ps inside a tile and 100 + 10 ps between the levels (556 ps after the
derate, for paths that hold no logic). The half-cycle paths see the falling edge through the
same tree, and the timer propagates it (at SS the fall reaches the SRAM control flops about
45 ps after the rise, as the top's clock settings record), but not a duty-cycle error ahead of
the block's pin (GR-7). At the ports the insertion enters only through d = N - R. The
neighbours stay at 595 ps at SS, so every picosecond by which the port registers come earlier
than planned costs the element bus's setup and the sample bus's hold alike, at either period.
Run 25 met the cap by 9.6 ps (585.4 ps), but that tree does not carry over to the grade
(GR-3).

The macro's Liberty energy gives 4 x 1.345 pJ x 1.2 GHz = 6.46 mW, 8.46 mW with the 2 mW of
sign-off, 135 mW for the 16 macros and about 35 mW in a spine row (estimates). Scaled by
1.2 / 1.125, run 25's 12.72 mW per tile becomes 13.57 mW against the goal of 14.4 mW, 0.83 mW
(5.8%) beside, and the block's 249.8 mW becomes (249.8 - 32) x 1.0667 + 32 = 264.3 mW against
273.0 mW, 8.7 mW (3.2%) beside (estimates). The scaling is sound, because the activity per
cycle does not depend on the period, and scaling the leakage too (about 3 mW in the block at
TT, run 21) errs high by about 0.2 mW. Release 1.4's sign-off figures in ``runs/signoff.csv``
hold 250.49 mW for the top, which gives 265.1 mW and 7.9 mW beside. The two margins are tied. Eight tiles that each use
their whole 0.83 mW take 6.6 mW of the block's 8.7 mW and leave about 2 mW for the top's own
growth (its cells drew 17.65 mW in run 21, 18.8 mW at 1.2 GHz), so the fixes of section 15.3
must stay within about 0.8 mW per tile and 2 mW at the top. The static drop scales with the
current, to 0.37% x 1.0667 = 0.39% in the tile and 0.84% x 1.0667 = 0.90% at the top (an
estimate), inside the shares of 0.5% and 1.5% and 1.29% together. The flow's own drop stage
still charges each macro 8 mW, not 8.46 mW, so only sign-off's figure counts. These cases hold,
as estimates.

Run 26's entry-stage case was worked through the proposed margin. The path from the FIFO's read
pointer through the read multiplexer and one SRAM-flavour HB3xp67 (290 ps at SS) to
``entry_data`` read -1.5 ps at 833.3 ps in the flow's timer, so +54.0 ps at 888.8 ps, where the
repairs' setup margins were 15 ps behind the tree and 10 ps on the global routes. A margin of
30 ps at 833.3 ps refuses that cell, and without it the path keeps about 288 ps of setup slack
from which its hold can be bought. Sign-off read the top's worst setup at +66.2 ps at 888.8 ps
(run 25), so it reads this path at +10.7 ps or more at 833.3 ps, at least 12.2 ps above the
flow's timer. The margin holds for this case, but not as derived and implemented (GR-4).

The findings are listed below in the format of section 4.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - GR-1
     - The top's sign-off configuration asks for test-pin delays in ``func`` (``scan_*``, in
       and out) of at least 0.278 ns, and the top's constraints give a third of the period,
       833.3 / 3 = 277.77 ps. Sign-off's ``sdc`` check takes the constraints' ``-max`` to be
       at least the configured figure, so, unless it rounds, it fails at the top on
       ``scan_en``, ``scan_in[18:0]`` and ``scan_out[18:0]``. The tile's 0.454 ns against
       454.15 ps and release 1.4's 0.296 ns against 296.27 ps were rounded down.
     - medium
     - None needed. The specification is corrected. Sign-off's ``sdc`` check took 0.278 ns against 277.77 ps.
     - Sign-off ``sdc`` at the top, 21 of 21 (run 28).
   * - GR-2
     - The MTBF of section 10.3 assumes no cell between the two stages of a ``core_clk``
       synchronizer (the write pointer's and the command reset's ``rbf_sync``, and the core
       reset's ``rbf_reset_sync``), but neither the flow nor a check keeps the hold repair off
       that path, which is an ordinary path between two ``core_clk`` flops. One SRAM-flavour
       HB3xp67 there (290 ps at SS) leaves 403 ps to resolve, and the MTBF falls from 4.3e23 s
       to 1.1e11 s at tau = 10 ps and to about 190 s at tau = 20 ps. The figures are also for
       one block. The chip carries eight, so at tau = 20 ps and the highest packet rate its
       pointer synchronizers fail once in about 1.5 years with no cell between the stages, and
       the kit's tau at 0.63 V is not known.
     - medium
     - Keep every cell off the nets between the stages of ``rbf_sync`` and ``rbf_reset_sync``
       on ``core_clk``, and add an own check on the routed top that fails when a cell lies
       there, seen to fail on a copy with a buffer put in. State the MTBF for eight blocks. If
       the kit's tau at SS exceeds about 17 ps, where the chip's MTBF at the highest rate falls
       under 1,000 years, use three stages on the core side. That adds one core cycle to the
       pointer's crossing, so the line command's bounds become 12.17 and 14.67 ns, still
       inside the datasheet's 10 and 20 ns, and the cycle counts of its sections 8.2 and 9.3
       move by one.
     - Open. The flow's timing now lists each synchronizer's resolution slack at SS. On the
       grade's build the least is 567.2 ps, on a write pointer bit whose stages hang on two
       rows' trees and carry one delay cell (specification, section 10.3; run 28). Clocking
       both stages from one leaf, and the kit's tau, are open in the README.
   * - GR-3
     - Section 10.1 keeps release 1.4's clock tree for the grade, because none of its figures
       depends on the period. The grade needs a new tile (section 15.3 changes its adders or
       its RTL), and both levels are laid out again. The top's facing trees are matched to the
       tile's port registers, so a tile whose tree grows moves the top's latest sinks with it.
       Run 25 met the 595 ps cap by 9.6 ps, and the top's clock settings record the
       falling-edge SRAM control flops at 593.8 ps in a build whose tree was aimed 7 ps later.
       Sign-off's port-register rule also follows the period (5%, 44.4 ps at 888.8 ps and
       41.7 ps at 833.3 ps), and the same settings record sample-bus registers 48 and 49 ps
       from the mean in builds that failed the 44 ps.
     - medium
     - The specification drops the claim and takes the clock figures from the grade's own
       builds. The rebuilt tile keeps the mean arrival of its port registers at SS within a
       few ps of release 1.4's, or the top's arrival targets are derived again from its views.
       The top's clock settings take 41.7 ps for the port rule.
     - Sign-off ``clocks`` at both levels, and ``make flat-timing`` at SS, FF and TT: 580.9 ps
       from the pin, skew 68.4 ps, spread 11.6, 15.4 and 11.5 ps (run 28). The specification
       no longer claims the tree is kept.
   * - GR-4
     - Section 15.3 sizes the hold repair's setup margin of 30 ps from a spread of 16.7 ps
       between worst setup slacks (+49.5 ps on the global routes and +54.1 ps against +66.2 ps
       at sign-off, run 25). These are worst slacks of possibly different paths at 888.8 ps,
       the flow reads lower than sign-off, which is the safe side, and the +54.1 ps is the
       hand-off's read-back with the written constraints, not a repair's timing. The margin
       must cover the setup that a repaired path loses after its repair. Chains that the
       repair behind the tree completed kept 20 to 50 ps of hold slack on the routes (run 23,
       specification section 9.3), so their paths came out up to about 45 ps slower than the
       placement estimate, and a path that gains hold slack loses about as much setup slack.
       A delay cell accepted behind the tree at 30 ps of setup can therefore reach sign-off
       about 15 ps short. The plan also falls back on LVT delay cells, which the flow bars (it
       frees the SRAM-flavour HB3xp67 alone), and claims the margin at both levels, while the
       flow as changed for the grade passes it only to the top's repairs behind the tree and
       on the global routes. The repair on extracted wires keeps 5 ps and the tile's repairs
       none. In run 23 that repair met hold on the element bus inputs with SRAM-flavour cells
       and left the top's setup at +14.5 ps at 888.8 ps, which is -41.0 ps at 833.3 ps. The
       new report of setup through the delay cells fails on none below the margin.
     - medium
     - Take the margin from the flow's setup slack at each repair stage against sign-off's on
       the same endpoints. Until that comparison exists, use at least 50 ps behind the tree
       and 30 ps on the global and extracted routes, at both levels. Name the fallback that the
       flow allows (buffers), or free the LVT delay cells. Make the report fail when a delay
       cell's latest path lies below the margin, seen to fail on a bad copy. Say that run 26's
       -1.5 ps is the flow's timer.
     - Sign-off ``slack`` at both levels at 833.3 ps (top +56.7 ps), ``make
       hold-cells-setup-top`` (1,729 delay cells, worst +49.4 ps against 30 ps, with two
       refused copies) and ``make hold-breakdown-top`` (1,622 against 1,822), run 28. The
       margin stays 30 ps, judged on the routed top by that check, and the specification's
       section 15.3 names the fallback and the stages it covers.
   * - GR-5
     - The delay registers count ticks, and a tick lasts 6.67 ns at the grade against 7.11 ns.
       For the same probe geometry C, SX, SY and F must be 16/15 larger, while C_INC and
       F_INC, which count ticks per block of 8 ticks, keep their values. A controller that
       keeps release 1.4's values steers and focuses every beam 6.25% short in time. The legal
       range shrinks in time from 85 ns to 1.71 us to 80 ns to 1.60 us, and the spread per
       element from 398 to 373 ns, so a delay of 1.65 us (232 ticks, legal at 1.125 GHz) is
       247.5 ticks at 1.2 GHz, beyond 240, and gives unspecified samples. The memory's 256
       ticks hold 1.707 us, not the 1.82 us of the requirements.
     - medium
     - The datasheet's register section gives the legal range and the spread in time at each
       grade, and says which parameters scale with the grade (C, SX, SY and F by 16/15) and
       which do not (C_INC and F_INC). The integration notes ask the chip team to confirm that
       the probe's largest delay fits 1.60 us and that the controller's values follow the
       grade.
     - ``+test=delay_limits`` at 0.8333 ns and the model's own checks of the legal range, for
       the limits in ticks. The datasheet's section 7.1 gives the scaling and both grades'
       ranges.
   * - GR-6
     - Release 1.4's datasheet gives ``core_clk`` as 888.8 ps (section 1), ticks at
       140.625 MHz (section 4.1), streams at 17.58 MS/s with the first sample 150 ns after
       tick B0 (section 5, 18.75 MS/s and 140.8 ns at the grade) and a reset of 23
       ``core_clk`` cycles (section 9.1, 25 at the grade). The integration notes give the
       period (section 3), port registers within 44.4 ps of the mean (section 5.2, 41.7 ps at
       the grade) and the neighbours' windows. With 55.5 ps less setup on both buses, those
       windows on run 21's slacks narrow on their setup side. The front end's latest launch
       falls from 731.3 to 675.8 ps at SS (634.9 ps at FF, 648.8 ps at TT), and the link
       block's earliest capture rises from 328.9 to 384.4 ps at SS (91.8 ps at FF, 194.0 ps at
       TT), while the hold sides stay. The README gives 1.125 GHz and 17.58 MS/s.
     - medium
     - Rewrite these for the grade, with the windows from the grade's own sign-off. The
       datasheet's sections 8.2, 9.2 to 9.5 and 11 hold as written.
     - The documents read against section 15.2 at the release, and sign-off's bus slacks of
       the grade's build.
   * - GR-7
     - Every half-cycle path (from the tile's ``rd_`` pins and the feeders' staging registers
       to the falling-edge flops, and from those to the macros) takes exactly half a period,
       because the constraints give ``core_clk`` no duty-cycle term and the chip's tree ahead
       of the pin is not modelled. The tile's full-cycle budget leaves the spine side of the
       ``rd_`` path 416.7 - 25 - 354.15 = 37.5 ps if the tile uses all of it, and a duty cycle
       of 48 to 52% at the pin takes 16.7 ps of that. The tile's own sign-off cannot show that
       a new tile keeps the half cycle.
     - low
     - The specification gives the duty cycle that the chip must deliver at the ``core_clk``
       pin, and the constraints take it from the half-cycle paths as an uncertainty between
       rising and falling edges. The tile's constraints give ``rd_en`` and ``rd_addr_*`` an
       output ``-max`` of half a period plus the spine side's 200 ps (616.7 ps), so that the
       tile keeps them within 191.7 ps.
     - Not changed in this release. The top's sign-off and the flat timing time the half-cycle
       paths with the tile's layout (run 28), and the duty cycle at the pin stays open in the
       README.
   * - GR-8
     - Section 11 counts 7 cycles (5.8 ns) from the core reset to the last tile flops. The
       armed bank is cleared through the pending bank, and the active bank and the delay
       accumulators through the armed bank, so row 3's tiles finish on edge 9 (7.5 ns). The
       tile's own minimum, three cycles of ``seq_reset``, is stated nowhere, and the
       datasheet's section 3.1 gives the tile's reset outcome but not its length.
     - low
     - Section 11 counts 9 cycles (7.5 ns), still far inside 20 ns. The datasheet's section
       3.1 states that ``seq_reset`` must stay high for at least three cycles, and that the top
       holds it for at least 25 at 833.3 ps.
     - ``+test=reset_core`` and ``+test=reset_both`` at 0.8333 ns, the four-state reset
       simulation (``make reset-xcheck``) and the tile's own bench. The specification's
       section 11 and the datasheet's section 3.1 are corrected.
   * - GR-9
     - Figures of the specification that are wrong as written. Section 8 gives
       8 ns + 7 x 833.3 ps = 13.9 ns, which is 13.83 ns, and section 15.2 lists 13.9 ns and,
       at 888.8 ps, 14.3 ns for 14.22 ns (TR-4's 14.2 ns). Section 13.1 sets run 26's 705 to
       732 ps against the 600 ps left for logic and wire, but they are the delays of paths of
       21 to 28 stages from the launching register, its clock to output included. Section
       15.3 says that hold met because it does not depend on the period, and section 15.4 that
       every path between registers gains 55.5 ps at 888.8 ps, but a half-cycle path's hold
       and setup move by half of that, as the SRAM input hold of 394 and 367 ps in section
       15.2 shows.
     - low
     - Write 13.83 and 14.22 ns, or keep the rounded figures as bounds ("13.9 ns or more").
       Call the 705 to 732 ps path delays. Say that hold met because the half-cycle paths keep
       over 350 ps, and that they gain 27.8 ps at 888.8 ps.
     - None needed. The specification is corrected.

8 Release 2.1: synchronizers and duty cycle
============================================

Release 2.1 keeps the RTL and changes the layout and the constraints. The stages of every
synchronizer are placed side by side in one row and clocked from one leaf, the repairs are kept
off the nets between the ``core_clk`` stages, the scan chains take a bit's stages in order, and
``core_clk`` gets a duty cycle of 48 to 52% at the pin, carried as 2% of the period on the
uncertainty of every path between opposite edges in ``func`` and on the tile's ``rd_`` budget.
The plan is the specification's sections 10.2, 10.3, 10.5, 10.6, 11, 13.3, 14 and 15.2, both
levels' constraints, the flow's synchronizer scripts and their use in placement, clock tree and
scan, the RTL of ``rbf_sync``, ``rbf_reset_sync`` and ``rbf_packet_fifo``, the project's checks
of synchronizers, half-cycle paths and metastability, and run 30. The evidence is the trial
build t3 laid out with the plan (tile and top, routed and extracted), run 30's fit
(``build/metastability/final/fit.json``), the synchronizer check's output on t3, the sweeps
of the reset flop's release that were run while this review was made (``build/metastability/release``
and the full run ``build/metastability/with-release``, whose other cases match run 30) and the
half-cycle listing of the earlier trial t1. The half-cycle paths of t3 were timed for this review with the
project's half-cycle script in sta, for the tile, the top with the tile's views and both levels
flat, at SS and FF, at 833.3 ps and, with the constraints' period replaced as the SDC sets it,
at 888.8 ps. The synchronizer stage pairs, their scan hops and the read-pin paths were timed on
t3's routed top in openroad in both modes. The MTBF figures and the Liberty sums below were
worked by hand from those figures and the kit's Liberty. Nothing was built, simulated or signed
off for this review.

The following cases hold as planned, or hold but for the findings that they name.

The MTBF of a bit is exp(t_r / tau) / (T_w f_clk f_data), with t_r the setup slack at SS
between its stages, f_clk the receiving clock and f_data the rate of its input's changes. The
FIFO takes at most one packet per three ``cmd_clk`` cycles, because the shortest packet is a
line command of two words and every burst is followed by an idle cycle (datasheet, sections 6.1
and 6.2), so 83.3 MHz. Bit 0 of the 3-bit Gray pointer changes on 4 of 8 steps and bits 1 and
2 on 2, which gives 41.67, 20.83 and 20.83 MHz, and the read pointer cannot step faster than
the write pointer on average. With run 30's scan flop (tau 11.94 ps, T_w 2.66 ps against the
Liberty's clock to output) and t3's resolution times, write pointer bit 0 gives
exp(699.5 / 11.94) / (2.66 ps x 1.2 GHz x 41.67 MHz) = 2.1e20 s, 6.7e12 years, bits 1 and 2
give 1.4e13 years (699.9 and 700.3 ps at 20.83 MHz) and the write-side reset 8.6e12 years
(704.7 ps at 50 MHz). The core reset's synchronizer, at tau 14.98 ps and T_w 3.88 ps, gives
exp(711.0 / 14.98) / (3.88 ps x 1.2 GHz x 25 MHz) = 3.5e15 s, 1.1e8 years. The ``cmd_clk``
bits keep 3,467.3 to 3,495.7 ps and lie beyond 1e89 years. The failure rates add to
2.9e-16 per second in a block and 2.3e-15 in the chip's eight blocks, an MTBF of 1.38e7
years against the 1,000 years (3.2e-11 per second). These figures agree with the check's
table on t3. Run at the grade's 888.8 ps, each ``core_clk`` bit gains 55.5 ps and the chip
reaches 6.0e8 years. With every ``core_clk`` bit at t_r of about 700 ps and tau alone moved,
the chip falls to 1,000 years at tau 17.8 ps with T_w 2.7 ps, 17.5 ps with twice that window
and 17.0 ps with 20 ps, so a third stage is needed only above about 17 ps. The core reset's
bit alone, with the others as measured, reaches the target at 18.8 ps (T_w 3.9 ps) or 18.1 ps
(T_w 13.9 ps). The formula, the rates of the pointers and the equal share per bit hold. The
figure of the reset synchronizers (SD-1), the check's fit (SD-2), the one-sided window (SD-3)
and the reset rates (SD-4) do not.

Referring T_w to the Liberty's clock to output is right. The Liberty's SS delay of the scan
flop at run 30's slew and load is 64.6 to 65.4 ps against 67.3 to 67.9 ps simulated, so the
Liberty-referred window (2.66 ps) is larger than the simulated one (2.02 ps). The resolution
time is a setup slack that already subtracts the Liberty's delay with the 5% late derate and
the 25 ps uncertainty, so the pair errs about 28 ps on the safe side.

At FF the kit's Liberty gives ``SDFHx1_ASAP7_75t_L`` 30.8 to 32.6 ps from clock to QN at a
10 ps clock and 1.44 fF, ``INVx1_ASAP7_75t_L`` 4.0 to 6.1 ps and a hold on D of at most 4.9 to
6.8 ps for falling data. With the 5% early derate, no skew on one leaf and the 8 ps hold
uncertainty, the pair keeps about 31 + 4 - 7 - 8 = 20 ps. ``DFFASRHQNx1_ASAP7_75t_L`` has
32.1 to 34.6 ps to QN and up to 12.3 ps of hold for falling data, about 15 ps left. On t3
the pointer and write-reset pairs keep +21.7 to +23.4 ps and the core reset's pair +14.4 ps,
in both modes. The scan hop between the stages, QN straight to SI on the same leaf, keeps
+15.4 to +16.2 ps, because SI has up to 6.9 ps of hold and no inverter stands before it. The
hold between ``core_clk`` stages therefore holds without a delay cell, but with no repair
possible on the kept nets (SD-7). On ``cmd_clk`` the 100 ps of hold uncertainty asks for about
72 ps more, and the hold repair put three ``HB3xp67_ASAP7_75t_SRAM`` on every pair of t3, two
at the first stage's output shared with the scan hop and one after the inverter. The pairs
keep +34.1 to +40.7 ps of hold at FF. At SS the three cells of the FIFO's read-reset pair take
106.5 + 126.3 + 91.3 = 324.1 ps, so the bit resolves in 3,467.3 ps of the 3,791.4 ps that it
would have without them, and exp(324.1 / 11.94) leaves its MTBF above 1e114 years. The delay
cells only wait while the first stage resolves, so the answer is sound and costs 9% of the
resolution time.

The duty-cycle term was read back on t3 in every session. Paths between the same edges keep
25 ps of setup and 8 ps of hold uncertainty, those between opposite edges take 41.7 and
24.7 ps at 833.3 ps and 42.8 and 25.8 ps at 888.8 ps, the tile's only half-cycle paths are its
read outputs, and ``cmd_clk`` and the shift mode have no term. The half-cycle groups of t3 are
listed below with the term, worst slack in ps (setup at SS, hold at FF).

======= ========= ======================= ======================= =========================
Level   Period    rise to fall, SS        fall to rise, SS        hold at FF, r-f / f-r
======= ========= ======================= ======================= =========================
tile    833.3 ps  +77.2 (15 ``rd_`` pins) none                    +35.2 / none
tile    888.8 ps  +103.9                  none                    +35.2 / none
top     833.3 ps  +198.6 (592 ends)       +40.5 (2,305 ends)      +352.3 / +352.8
top     888.8 ps  +225.2                  +67.1                   +378.9 / +379.5
flat    833.3 ps  +198.6                  +40.5                   +354.0 / +352.8
flat    888.8 ps  +225.2                  +67.1                   +380.7 / +379.5
======= ========= ======================= ======================= =========================

Without the term the tile keeps +93.9 ps and the top +215.2 and +57.2 ps at 833.3 ps, exactly
16.7 ps more. The worst fall-to-rise end is the scan hop from ``u_ram_p*_m*.write_enable_q``
to ``u_elem_input.data_q[13]/SI``. The worst functional ones are the macros' write mask and
data inputs at +101.1 and +101.6 ps and, rising to falling, the feeders' write mask at
+198.6 ps and the tiles' ``rd_en`` and ``rd_addr_*`` at +217.3 and +234.7 ps (+218.7 and
+235.5 ps flat). Every group meets both periods with the term, and it is applied where it
should be and nowhere else. The band and its reason are SD-5.

The tile's read outputs have an output ``-max`` of 416.7 + 200 + 16.7 = 633.3 ps against the
rising edge, which leaves the tile 833.3 - 25 - 633.3 = 175 ps. At the top the same path has
416.7 - 41.7 = 375 ps, so the spine keeps exactly its 200 ps. At 888.8 ps the constraints give
444.4 + 200 + 17.8 = 662.2 ps, the tile gets 201.6 ps and the spine again 200 ps of
444.4 - 42.8 = 401.6 ps, so the figure follows the period as it should. The t3 tile uses
175 - 77.2 = 97.8 ps, against 136.7 ps in release 2.0. Sign-off's port limit of 0.454 ns
remains below the 633.3 ps, so the tile's ``sdc`` check still passes. At the top the worst
``rd_en`` path leaves the tile pin 106.5 ps after the tile's mean register arrival and reaches
the falling-edge flop through one buffer 43 ps later, and that flop's falling clock comes 31 ps
before the tile's mean arrival (SD-6).

No stage is added, and the stages keep their edges, so the cycle counts do not move. The line
command never arms when its CRC word is sampled 8 ns + 4 x 833.3 ps = 11.33 ns or less before
the marked beat and arms with the FIFO otherwise empty at 8 ns + 7 x 833.3 ps = 13.83 ns (11.56
and 14.22 ns at 888.8 ps), inside the datasheet's 10 and 20 ns of section 8.2. The reset
minimum of 20 ns is 25 ``core_clk`` and 5 ``cmd_clk`` cycles, the longest chain is
4.2 + 4 + 8 = 16.2 ns, the command side's table of section 9.3 and the edges of section 9.5
count synchronizer edges, and all of them hold. The core reset's assertion reaches the
distribution register asynchronously through the synchronizer, which can leave that register
unresolved for one cycle, but the reset stays low for at least 24 more cycles and every
register it clears is cleared again, so this needs no stage.

The placement rule puts the first stage on the source's side of the last. On t3 the stages lie
1.5 to 1.6 um apart, and the read pointer's bit 2 has its first stage at x = 147.96 um, west of
its last (149.47 um), while the inverter that drives it stands at 150.34 um, east of both. The
crossing into the first stage is bounded by one ``core_clk`` period without clock latency, so
1.5 um changes nothing that is timed, and for the reset synchronizers, whose stages share the
reset pin and whose D is tied high, the rule has no meaning. The rule holds in effect and needs
no fix, but the specification should not claim it. The scan order change and the chain ends
work on t3 (the write pointer's chain runs through first stage 0, last stage 0, first stage 2,
last stage 2, first stage 1 and last stage 1), and the guards left no cell between the
``core_clk`` stages.

The findings are listed below in the format of section 4.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - SD-1
     - Section 10.5 states that the reset synchronizers' flop was swept by releasing
       ``RESETN`` with D high and gives it tau 15.0 ps and T_w 3.9 ps over 2e-17 to 1.0e-13 s.
       These are run 30's figures for a falling D edge (14.98 ps, 3.88 ps). In
       ``rbf_reset_sync`` D is tied high, so the first stage never sees a D edge, and its only
       asynchronous event is the release. The release sweeps that have since been made do not
       fit: its clock to output stays between 133.0 and 126.2 ps from 1e-19 to 1e-14 s, and
       the fit over 2e-14 to 4.6e-12 s gives tau 8.06 ps and T_w 13.9 ps and fails. Only data
       earlier than the bisected point was swept, so a balance on the side where the flop
       stays reset was never looked for. The core reset's bit sets the chip's MTBF (1.1e8
       years a block) and keeps the least margin, 108 ps, and the chip misses its target if
       the release's tau exceeds about 18.1 to 18.8 ps.
     - medium
     - Characterize the release on both sides of the point where the verdict flips, with the
       verdict taken from the master latch or from a settling rule rather than QN's final
       value. Take the reset synchronizers' figure from the release alone, and drop the D
       edges from it. Correct section 10.5 and the table of section 14 to the release's
       figures, or state that the release has no metastable point with the bound found.
     - ``make metastability`` with the release case holding, and ``make synchronizers`` on
       that fit. Done: the release and the rising D are fitted at the master latch's nodes
       on both sides (tau 15.1 and 15.8 ps, T_w 18.3 ps), the falling D agrees with its QN
       figure within 0.2 ps, and the check takes the largest tau of the flop's cases and
       sides (run 30; specification, section 10.5). The release's window referred to the
       output is not fixed; at its bound of 1.97 ns the chip keeps about 1,200 years.
   * - SD-2
     - The check passed on t3 (``synchronizers: PASS``, 1.38e7 years) only because its fit
       marked the reset flop's rising D case as no balance point, with the reason
       "preview". ``fit.py`` never writes such a mark. On the fit that ``make metastability``
       writes (``build/metastability/fit.json`` and ``final/fit.json``) ``sync_mtbf.py``
       stops on "the fit of DFFASRHQNx1_ASAP7_75t_L_rise does not hold" and fails all ten
       bits, so ``make signoff`` fails on t3 as the plan stands. The mark also lets any case
       that fails be left out by hand, although section 10.5 says that the largest tau of a
       flop's cases counts.
     - medium
     - Remove the mark from ``sync_mtbf.py``. Let ``flops.json`` name the events that count
       for each flop (the release for the reset flop, both D edges for the scan flop), let
       ``fit.py`` fit only those, and fail on any listed case that does not hold. Add a fit
       with a failed case to ``make synchronizers-bad``.
     - ``make synchronizers`` on the fit of ``make metastability``, and the new bad case.
       Done: the mark is gone, every case of the fit must hold, and ``make
       synchronizers-bad`` fails on a fit with one case that does not hold. The fit keeps
       every case that it measures, the scan flop's two D edges and the reset flop's three
       events.
   * - SD-3
     - The window is one-sided. ``characterize.py`` moves the data edge only earlier than the
       bisected point, and ``fit.py`` takes T_w = exp((t_0 - t_ref) / tau) from that side.
       Data just later than the point leaves the master latch near balance too, and the
       stage then shows an unresolved QN before it falls back, so the window is about twice
       the one fitted. The chip's MTBF halves to 6.9e6 years and each margin shrinks by
       tau ln 2, 8.3 ps for the scan flop and 10.4 ps for the reset flop.
     - low
     - Sweep the later side as well and add the two windows, or double T_w and say why.
     - ``make metastability`` and ``make synchronizers``. Done: the check doubles the
       window and says why, and the specification states it (section 10.5).
   * - SD-4
     - The reset rates of 25 and 50 MHz rest on one reset per 40 ns, but the datasheet gives
       only the 20 ns low time and lets the resets be released "at any time". Pulses of
       20 ns with 1 ns between them give 47.6 MHz of releases and 95 MHz of edges into the
       FIFO's reset crossings, so the rates are not bounds as written. At these rates the
       core reset's bit still gives 5.8e7 years a block.
     - low
     - The datasheet's section 9.1 gives a least time between resets (20 ns released), or the
       rates file and section 10.5 state the rate as an assumption with its source.
     - None needed beyond the documents. Done: the datasheet (section 9.1) and the
       specification (section 11) ask each reset to stay high for 20 ns after each
       release, which makes one reset per 40 ns a bound.
   * - SD-5
     - The band of 48 to 52% is argued from the worst half-cycle path, which is a scan hop. On
       t3 that hop (``write_enable_q`` to ``u_elem_input.data_q[13]/SI``) keeps +40.5 ps at
       SS, but in ``func`` ``scan_en`` is tied low and SI is never captured. The worst
       functional half-cycle paths keep +101.1 ps. With a band of 45 to 55% (41.7 ps) they
       would keep +76.1 ps, the scan hop +15.5 ps and the tile 150 ps for its read pins, of
       which t3 uses 97.8 ps. A duty error of at most 16.7 ps at the pin, after the chip's
       tree of about 595 ps, is a tight demand, and neither the integration notes nor the
       shift mode's duty cycle is stated.
     - low
     - Keep 48 to 52% only if the chip team confirms it, and otherwise relax the term to the
       band the chip can give, which t3 shows to hold up to 45 to 55%. Give the reason from
       the functional paths, and state the shift mode's duty cycle (its half-cycle paths keep
       over 2 ns).
     - ``make half-cycle`` with the chosen term, and the integration notes. The band stays
       48 to 52% and the integration notes ask the chip team to deliver it. The
       specification (section 10.6) gives the functional path's +101.1 ps beside the SI hop
       and states that the shift mode serves with any duty cycle from 40 to 60%.
   * - SD-6
     - The full-cycle budget reserves 20 ps for port skew, but the ``rd_`` budget splits the
       375 ps of the half cycle as 175 for the tile and 200 for the spine with none. On t3
       the falling edge reaches ``u_ram_p5_m1.read_enable_q`` 31 ps before the mean rising
       arrival at tile 5's registers, which comes out of the spine's 200 ps. The path still
       keeps +217.3 ps.
     - low
     - None needed now. Say that the spine's 200 ps includes the spread between the tile's
       port registers and the falling-edge flops.
     - ``make half-cycle`` (``rd_`` groups at the top and flat). The specification says so
       (section 10.6).
   * - SD-7
     - After the scan order change the first stage's QN drives the next stage's SI directly,
       and that net is kept from the repairs on ``core_clk``. A hold miss on the scan hop can
       therefore not be repaired, and ``make synchronizers`` times only the D path. On t3 the
       hop keeps +15.4 to +16.2 ps at FF in both modes, 6 to 8 ps less than the D path.
     - low
     - List the scan hop's hold at FF in both modes in the check and fail on a miss.
     - ``make synchronizers``, with a bad copy whose hop misses hold. Not done in the own
       check. The hop is an ordinary hold path between two flops, which sign-off's slack
       check times in both modes at FF, so a miss fails sign-off.
   * - SD-8
     - Figures of section 10.5 that are wrong as written. The row "``cmd_clk`` bits, worst"
       gives the read-side reset (3,467 ps, 11.9 ps, 50 MHz, 1.3e114 years), but the
       ``cmd_clk`` bit of least MTBF is the command reset's, 3,495.7 ps at tau 15.0 ps and
       25 MHz, 2.7e89 years. The resolution times are cited as run 31, which has no record.
       The placement paragraph claims the first stage lies on the source's side, which t3's
       read pointer bit 2 does not keep (see above). In section 10.6 the table's last row
       reads "launch flops from the macros, hold" for the hold at the macros' inputs.
     - low
     - Correct the row, cite the trial build or add its run record, describe the placement
       as set before legalization, and write "launch flops to the macros, hold".
     - None needed. The specification is corrected.
   * - SD-9
     - The hold between two ``core_clk`` stages on one leaf, the delay cells between
       ``cmd_clk`` stages, the duty term's reach, the ``rd_`` budget at both periods, the
       threshold tau of about 17 ps for a third stage and the unchanged line-command bounds,
       reset lengths and cycle counts were worked above.
     - \-
     - None needed. They hold.
     - The half-cycle and synchronizer timing of t3 made for this review, and ``make
       half-cycle`` and ``make synchronizers`` at the release.

9 Release 2.2: area recovery
============================

Release 2.2 keeps the RTL, the constraints and the tile of release 2.1 and narrows the top. The
feeder strips go from 13.5 to 12.15 um and the row channels from 10.8 to 4.32 um, the centre
channel and the margins stay, and the command side's fence between rows 2 and 3 also takes the
gap between the two rows' SRAM pairs. With release 2.1's tile the die is 263.088 x 371.520 um
(97,743 um²) against the goal of 98,000 um². The plan is the specification's section 9.2, with
sections 9.1, 9.3, 9.4, 10.5 and 15 as background. The evidence is release 2.1's build (run 33),
the trial tops of run 34, laid out on the plan's widths with release 2.1's tile, and the region report of
``flow/top/regions.tcl`` on run 33 and on the trials. Trial T1 has strips of 10.8 um. Trial T2c
has the plan's widths, and its clock tree, routes and repair were built again after the fixes of
the bus register roots (``flow/top/cts.tcl``) and of the shift-mode hold aim
(``flow/top/eco.tcl``). Trial T2d was built again from the floorplan on the flow that also keeps
the reset ports' buffers and exchanges a register when a synchronizer stage joins a full leaf.
Sign-off's timing and electrical checks were run on T2c and T2d. For this review the flat
timing of ``scripts/flat_timing.tcl`` was run on T2d at SS, FF and TT, the global route guides
of run 33 and T2d were counted across the centre channel, and the fences, the synchronizer
stages and the clock path of the earliest sink were read from the routed databases. Sign-off's
IR, power and physical checks were not run on any trial.

The following cases hold as planned, or hold but for the findings that they name.

**Strips and the overflow.** Run 33's west strips hold 1,707.8 um² of cells in the region
report, 427 um² a patch. At the placement density of 0.60 over the tile's 88.56 um that is
427 / 0.60 / 88.56 = 8.0 um, and with the two keep-outs of 1.08 um it is 10.2 um, so 12.15 um
keeps 1.95 um in hand and the cells fill 427 / ((12.15 - 2.16) x 88.56) = 0.48 of the room
between the keep-outs, as the plan states. On T2d the strip fences hold 373.0 to 382.3 um² in
1,076.0 um² (0.35), against 377.4 to 387.0 um² in 1,195.6 um² (0.32) in run 33. The centre
channel is not kept, however. The spine is rounded up to the die step of 0.432 um, and the
rounding went to the centre channel in both builds: 2 x 13.5 + 2 x 8.36 + 6.0 = 49.72 um became
50.112 um in run 33, a channel of 6.392 um, and 2 x 12.15 + 16.72 + 6.0 = 47.02 um becomes
47.088 um, a channel of 6.068 um. The sequencer fence's arm in row 0, the channel less two
keep-outs, narrows from 4.23 to 3.91 um, and the fence's density rises from 0.571 (190.9 um² of
cells in 334.4 um²) to 0.590 (189.5 in 321.3 um²) against the placement density of 0.60 (AR-1).
The global route guides that cross a line along the channel at y = 36.5 to 41.3 um, on M3, M5
and M7, number 243 to 263 in run 33 and 233 to 255 on T2d, which is 41.1 and 42.0 crossings
per um of channel at the worst line. The demand per um is therefore unchanged, and the trials'
overflow stays at the same place, the north end of the arm (x 128.8 to 133.4 um, y 38.2 to
41.0 um on T2d). It was 4 tracks after the first pass and 9 after the repair on T2d, 3 and 2
on T2c, and 25 and 14 in run 33. Trial T1 with 10.8 um strips reached 27 and 54, and before
the command fence took the gap between the pairs its placement found no room in the row for the
write pointer's synchronizer.

**Static drop.** The bump sites follow the outline, since ``flow/top/pdn.tcl`` derives them:
five columns 50 um apart about the spine's centre line (x = 131.544 um on T2d, the spine's
middle), and two sites a row at a quarter of the row pitch, 92.88 / 4 = 23.22 um, either side
of the row's middle. The flow's drop analysis reads 1.28% on VDD and 1.23% on VSS on T2d,
against 1.29% and 1.33% in run 33, where sign-off read 0.88%. The worst nodes on both builds are
the clock leaves at the north end of row 0's arm (y = 41.6 to 41.9 um), now 18.6 um from the
nearest bump row against 20.3 um. The limit of 1.5% holds with 0.22% in hand on the flow's
figure. The tile is unchanged, so its 0.38% stands.

**Clock.** The flat timing of T2d reads the insertion at 574.0 ps from the pin at SS (575.6 ps
in run 32) and 591.9 ps with the driver's 18.0 ps, against 595 ps. The port-register spread is
9.2 ps at SS, 18.5 ps at FF (tile 6) and 14.1 ps at TT, against 19.9, 17.2 and 17.8 ps in run
32, so 20 ps holds at every corner, with 1.5 ps in hand at FF. The skew is 83.2 ps at SS,
42.7 ps at FF and 56.8 ps at TT, against 66.6 and 37.3 ps in run 32. It holds against 100 ps,
but the margin at SS halves, because the earliest sink,
``g_feeder[7].u_feeder.g_half[0].g_position[1].stored[1]``, arrives at 508.8 ps against run
32's earliest at 528.9 ps. That register is clocked through ``clk_local_3``, which the tree
build left 13.1 ps short of its aim (517.9 ps against 531.0 ps in ``4_cts.delays.txt``),
because the local roots still take whole delay stages of 14.8 ps (AR-3). The element and sample
bus registers reach 562.9 and 562.2 ps at SS against the aim of 563 ps, so the fix of the bus
roots works.

**Port budgets.** The neighbours' offset follows this block's own arrival. Sign-off's
constraints on T2d give the element bus an input ``-max`` of 429.8 ps at SS (355 + 74.8,
against 355 + 68.6 in run 33) and the sample bus an output ``-min`` of -35.5 ps at FF (28.2 ps
in run 33), so both budgets tighten by about 6 to 7 ps. The element bus keeps +55.6 ps of setup
at SS (+58.1 ps in run 33) and the sample bus +57.4 ps of hold at FF, and the element inputs'
hold is no worse than the block's +6.5 ps at FF. The sample bus's setup at SS falls from +102.0
to +77.6 ps, a change whose cause was not traced but which leaves the 445 ps budget met.
Sign-off's slack, clocks, constraint and exception checks pass on T2d, with setup +54.8 ps at
SS and hold +6.5 ps at FF (+40.6 and +7.8 ps in run 33).

**Hold buffers and repeaters.** The region report counts 1,722 hold buffers on T2d, against 1,794 in run 33 and the limit of 1,822. Those in the strips fall from 747 to 465
and those beside the SRAM columns and in the centre channel rise from 1,044 to 1,252, so the
shorter wires between the spine and the tiles do not add hold buffers. The repeaters fall from
2,572 to 2,500, with 73 in the row channels against 30, where the row hop registers now sit
closer to the taps. The flow's repair on the routes reached func hold of +7.5 ps, short of its
9 ps aim, and the shift round then aimed at 7.5 ps as well (AR-4).

**Synchronizers.** All ten synchronizers are placed stage beside stage on T2d, 1.5 um apart,
and each bit's two stages share one leaf. The write pointer's bits sit in the command fence's
new box between the row 2 and row 3 pairs (y = 274.3 to 279.5 um). The least ``core_clk``
resolution time falls from 699.5 to 694.9 ps, now on the FIFO's write-side reset (704.7 ps in
run 33), and the core reset's from 711.0 to 710.9 ps. With the figures of section 10.5 the core
reset's bit keeps 1.1e6 years a block (exp(-0.1 / 15.8) = 0.99), write pointer bit 0 falls by
exp(-4.4 / 11.9) = 0.69 to 2.3e12 years and the write-side reset by exp(-9.8 / 11.9) = 0.44 to
1.9e12 years. The core reset sets the chip's figure, which stays at about 1.3e5 years against
1,000. On T2c the exchange of leaves
had left ``clkbuf_leaf_3_cmd_clk`` with 33 loads and the repair had taken the buffer on
``cmd_rst_n``, so sign-off's electrical check failed there. Both are fixed in the flow, and
T2d passes that check with at most 32 loads on any leaf.

**Tile pins.** ``flow/tile/pins.tcl`` puts ``core_clk`` at the middle, 64 ``rd_data_0`` pins at
0.144 um below it after a gap of 0.96 um, and 13 groups of 53 pins at 0.192 um, each after a
gap of 0.96 um, below those. The lowest pin therefore lies
0.96 + 64 x 0.144 + 13 x 0.96 + 52 x 0.192 = 32.64 um below the middle (``seq_reset`` at
11.628 um on the 88.56 um tile), and the north side, with 64 ``rd_data_1`` pins and 25 others
in 6 groups, ends 20.54 um above it. The script needs the next pin place, 0.192 um lower, inside
the die, so a tile holds every pin down to a height of 2 x 32.83 = 65.7 um, 66.96 um on the die
step of 2.16 um. The SRAM pairs bind earlier. Each pair is aligned to the tile's read pins and
spans 69.0 um about the middle, so the gap between two rows' pairs is H + 4.32 - 69.0 um for a
tile of height H, and the fences that the spine needs under the bottom pairs and between rows 2
and 3 shrink with H (AR-2).

**Power.** The top's own power at TT in the flow's drop analysis falls from 140 to 137 mW, of
which the clock falls from 13.7 to 10.9 mW, although sign-off reads 44.5 pF of wire on T2d
against 42.6 pF in run 33. The tile is unchanged at 13.72 mW, so the block's 265.7 mW of run 32
would fall by about 3 mW, against 273.0 mW (estimates, sign-off's power not run).

**Fences and spares.** The command side's fence grows from 711.7 to 757.3 um² on T2d, holding
365.7 um² of cells (0.48, against 0.55 in run 33). The 18 spare groups keep their 414 cells,
and 16 of the cells that stood in the centre channel now stand beside the SRAM columns. The row
channels keep the two keep-outs and their taps (168 on T2d). The die is 263.088 x 371.520 um,
97,743 um², as the plan gives.

The findings are listed below in the format of section 4.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - AR-1
     - Section 9.2 says the centre channel is kept at 6.0 um and is not narrowed, because the
       global route overflows in it. Release 2.1's channel was 6.392 um, since the spine's
       rounding to the die step went to it, and the plan's widths give 6.068 um. The
       sequencer fence's arm narrows from 4.23 to 3.91 um, and the fence fills 0.590 of its
       area against the placement density of 0.60. The trials route with less overflow than
       run 33 (9 tracks after the repair on T2d), but the demand per um of channel is the
       same, and the margin of the fence that holds the overflow's place is 10 um².
     - low
     - State the channel's width as built (6.068 um) and the fence's room in section 9.2, or
       take the next die step: a channel of 6.5 um gives a spine of 47.52 um and a die of
       263.52 x 371.52 um (97,903 um²), which keeps the goal and restores an arm of 4.34 um.
     - The global route's overflow in ``5_1_grt.congestion.rpt`` and ``make
       check-floorplan-top`` in the release run.
   * - AR-2
     - Section 9.2 says a smaller tile takes the die lower by about 8 um² for every um² of
       tile. In height the factor is 4 x 263.088 / 105.84 = 9.9 (in width 2 x 371.52 / 88.56
       = 8.4), but the height cannot fall. The sequencer fence is a box under the bottom SRAM
       pairs, H / 2 - 35.59 um high for a tile of height H, and the arm of 3.91 x 31.59 um.
       At 88.56 um that is 321.3 um² for 189.5 um² of cells. One die step lower (86.40 um)
       gives 123.4 + 22.79 x 7.61 = 296.8 um², a density of 0.64 against 0.60, so the
       sequencer needs H of at least 88.06 um. The command side's boxes between the row 2 and
       row 3 pairs allow about 6.5 um less. ``flow/top/floorplan.tcl`` checks neither, nor
       that two rows' pairs (69.0 um each) stay clear of each other.
     - medium
     - Take the tile's recovery in width, or derive the sequencer fence from its cells (a
       box widened into the strips' south ends, or the bottom row's pairs placed higher)
       before the tile is shortened. Make the floorplan fail when a fence's area is below
       its cells' area over the placement density, and when two pairs' keep-outs overlap.
       Give both factors in section 9.2.
     - ``make check-floorplan-top`` with a bad case of a fence below its cells' need, and the
       trial of the shorter tile.
   * - AR-3
     - The local roots of the rows still take whole delay stages of 14.8 ps and stop short of
       their aim, as the bus roots did. On T2d ``clk_local_3`` reaches 517.9 ps against
       531.0 ps, the earliest sink (a feeder register of row 3) arrives at 508.8 ps against
       528.9 ps in run 32, and the skew at SS rises from 66.6 to 83.2 ps, half of the margin
       to 100 ps gone.
     - low
     - Size each local root to take up the rest of a stage after its whole stages, as
       ``cts.tcl`` now does for the bus roots, and report the gap in ``4_cts.delays.txt``.
     - ``make flat-timing`` (skew at SS) in the release run, with the local roots' gaps
       within half a stage in ``4_cts.delays.txt``.
   * - AR-4
     - The shift round of the repair on extracted wires now aims no higher than the func
       round reached, on every path, not only on those that the two modes share. On T2d the
       func round reached +7.5 ps, so paths timed in shift alone were repaired to 7.5 ps
       rather than 9 ps. The 9 ps covers sign-off reading the top's hold up to 2.2 ps below
       the flow's (section 9.3), so a func round that ends under 2.2 ps leaves the shift-only
       hops (971 of the hold buffers in run 25) open to a miss at sign-off.
     - low
     - Aim the shift round at the full 9 ps and keep it off the cells of paths that the func
       round left short of its setup margin (the element bus's input cells among them), or
       aim the lower figure only at endpoints that func times too.
     - Sign-off's hold in the shift mode at FF (``hold/shift/FF``) in the release run.
   * - AR-5
     - The strips' density, the overflow's place, the static drop with the bump sites
       derived again, the insertion, the port-register spread, the port budgets with the
       larger neighbour offset, the hold buffers, the repeaters, the synchronizers' placement
       and MTBF, the tile's pins, the power, the command side's fence and the spare groups
       were worked above.
     - \-
     - None needed. They hold on T2d.
     - The release run's sign-off, ``make flat-timing`` and ``make synchronizers``.

The findings were taken up as follows. AR-1: section 9.2 gives the centre channel as built
(6.07 um), and the sequencer fence no longer has an arm in it. AR-2: the tile's recovery came
in both directions (103.68 x 86.40 um, run 35), so the sequencer fence now spans the spine under
the bottom SRAM pairs from tile to tile, 358 um² at 43% with no arm, and the bottom row's
strips start above their pairs (run 36). Section 9.2 gives both factors. The floorplan check
for a fence's room was not added, so a fence below its cells' need is seen only in the
placer's density report. AR-3: every local root is sized after its whole stages, and the
flow's skew at SS fell from 66.0 to 54.1 ps on T2d's outline. AR-4: a floor of 5 ps on the
shift round's aim made the shift round reopen the element and sample bus paths when func ended
at 4.5 ps, and the sample bus missed setup by 74.2 ps (run 36). The floor was dropped. Paths
that both modes time have the same hold slack in both, so a shift round at func's level
touches only shift's own paths, and sign-off's ``hold/shift/FF`` covers them.
