=========================
Parrot-RBF Design Review
=========================

1 Scope
=======

The plan of Parrot-RBF was reviewed before design work from the requirements and the plan
alone. Every finding is a concrete case worked through the plan step by step, with its budget
recomputed where it had one, and only faults that could be shown are kept. A second reading
of the plan added four cases (SR-1 to SR-4). Every finding below held for the plan and has
been fixed in the design that the specification describes. Later changes to the architecture
are reviewed the same way and added here.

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
     - The memory model's assertion against a same-address read and write, in every bench run.
       ``+test=cleared_memory``, and sign-off ``gatesim`` with the project's model.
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
