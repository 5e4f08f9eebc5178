========================
Parrot-RBF Release Notes
========================

Every release of Parrot-RBF is rebuilt and signed off from its own commit with ``make -j3
signoff``, from a clean checkout with the locked limits beside it. The releases, with their
commits, release runs and limits, are listed in the README. Figures that rest on the SRAM's
typical-only model are estimates.

1 Releases 1.0 to 1.2
=====================

Release 1.0 is built from the RTL frozen at commit bef4e95, whose last change added the entry
stage between the packet FIFO and the sequencer (README, section 4).

Release 1.1 changes the CRC word to the CRC of ITU-T I.432.1, as an ECO on the routed top of
release 1.0. The change was reviewed in the design review, section 4, and is in the sources
since commit f1f0185.

Release 1.2 changes the tile's RTL after the freeze (commit f339a59) for power. The reason is
the power report of release 1.1's tile (run 12). The element history's 2,048 flops, clocked in
every cycle although each entry is read and rewritten once in a 64-cycle frame, drew 3.62 mW of
the tile's 16.84 mW, and their share of the clock tree came on top. The change was reviewed
before its RTL was written (design review, section 5), and the testbench stayed locked for the
whole release. The element history is now clock-gated, both levels were built again, and the
neighbours' offset is applied per corner. The memory's simulation model (``rtl/sim``), which
is not synthesized, judges read-write collisions from an earlier point since commit 50d99f0
(run 10).

2 Release 1.3
=============

Release 1.3 adds spare cells to both levels and makes its change, a line command that arms only
the tiles in its mask, as a metal-only ECO on the top's spares. Main's RTL stays as release 1.2
left it. The change is a patch in ``eco/``, reviewed before it was written (design review,
section 6), and built as an ECO.

The spare groups hold 20 cells of the netlists' most used functions (two each of INV, BUF,
NAND2, NOR2, AND2, OR2 and AO21, one each of AOI21, OAI21, AO22, XOR2, XNOR2 and a flop) with
their inputs tied low. They are placed after global placement and then fixed (specification,
section 9.4). The tile has a grid of 4 by 3. The top has a group in each feeder strip at its
tile's arm and write pins, four beside the sequencer, one at the command receiver, one at the
packet FIFO and one at each output merge stage.

The ECO starts from the routed base top of the same build. It maps the patch's 8 AO21, 16 AND2
and 8 inverters onto the nearest free spares by query, changes connections only and routes the
touched nets on M2 to M5 (specification, section 9.5; design review, section 6; run 19). The
ECO stage, the patch and their make and CI targets are in commit ceaf619, which rebuilds
release 1.3 with its ECO'd top.

3 Release 1.4
=============

3.1 Tile mask in the RTL
------------------------

Release 1.4 changes the top's RTL after the freeze (commit d24d169), because release 1.3 made
the tile mask as a metal-only ECO and kept its RTL change as a patch (design review, section 6;
run 19). Release 1.4, the next base build of the top, folds that patch into the RTL, the model,
the vector generator and the four-state reset check. A line command arms only the tiles in its
mask, as in release 1.3, but the gates are laid out with the base top, and every spare cell of
both levels is free for a later change. The sequencer and the top change, and the tile's RTL
does not. The testbench and its vectors are those of the release 1.4 lock, which the generator
writes bit for bit (``make vectors-check``). ``make handoff`` writes the tile and the base top,
with spare lists that show every spare free (hand-off views, section 7).

3.2 Hold buffers of the top
---------------------------

The top's hold buffers are cut at their causes (specification, section 9.3). Its delay cells
are HB3xp67 cells of the kit's SRAM flavour, which give 40 ps at FF against 24 ps for the LVT
cell. Its 465 ``cmd_clk`` scan flops take the same flavour, whose clock to output is 15 ps
slower at FF. Two shared delay cells stand at the output of each of the 90 ``cmd_clk`` flops
whose endpoints are all ``cmd_clk`` registers. The repair behind the clock tree leaves misses
of up to 40 ps to the routed stages, and the repair on extracted wires aims at 9 ps, because
sign-off read the top's hold up to 2.2 ps below the flow's. That repair now routes from M2, as
the detailed route does. With M1 allowed it had left wires on M1 over cell pins, the cause of
release 1.3's DRC marker among hold buffers (run 24). The 100 ps hold uncertainty of
``cmd_clk`` is unchanged.

``make hold-breakdown-top`` counts the routed top's hold buffers by capture clock, mode, path
class, cell and chain, and must fail on a copy whose hold buffers are renamed (``make
hold-breakdown-bad``). The builds are listed below. Run 22 is the first build of release 1.4 on
release 1.3's flow, run 23 the trial builds of the top alone, which added the measures in the
order listed, and run 25 the release run. Cells leave out taps, end caps, the macros and the
tiles.

========================================================== ============ =========
Build                                                      Hold buffers Top cells
========================================================== ============ =========
run 21, release 1.3                                        3,644        22,393
run 22, commit d24d169, release 1.3's flow                 3,255        21,597
run 23, delay cells HB3xp67 of the SRAM flavour            2,332        \-
run 23, and ``cmd_clk`` scan flops of the SRAM flavour     1,994        \-
run 23, and misses up to 40 ps left to the routed stages   1,795        \-
run 23, and two shared delay cells at 90 ``cmd_clk`` flops 1,568        20,081
run 25, release 1.4, routed from M2 with a 9 ps margin     1,631        20,144
========================================================== ============ =========

Sign-off of run 25 reads the top's hold at +8.0 ps at FF and its setup at +66.2 ps at SS. The
GDS merge and the hand-off read the SRAM flavour's views (hand-off views, section 4). ``make
vt-mix-routed-top`` admits that flavour in the delay cells and scan flops alone, and must fail
on a copy with one inverter of that flavour (``make vt-mix-routed-bad``).

4 Release 2.0
=============

4.1 The 1.2 GHz grade
---------------------

Release 2.0 moves ``core_clk`` from 888.8 to 833.3 ps at SS (specification, section 15). The
front end's ticks follow at one eighth of it, 150 MHz, so every beam gives 18.75 MS/s and the
block still emits one sample per cycle. ``cmd_clk``, the port delays outside the block, the
clock limits and every other target stay. The plan at 833.3 ps was written into the
specification first and reviewed by working concrete cases through it (design review, section
7, GR-1 to GR-9). The first landing moved the locked limits, the vectors, both design
descriptions, both levels' constraints and the sign-off budgets derived from the period
together.

4.2 Closure at 833.3 ps
-----------------------

Release 1.4's routed levels timed at 833.3 ps missed by 20.5 ps in the tile, on carry chains of
8 to 11 full adders in ``u_delay_eval``, ``u_config`` and ``u_cic``, and by 1.5 ps at the top,
through one delay cell of the hold repair on the entry stage's fan-in (run 26). Synthesized for
833.3 ps, the same RTL meets the period. The three chains' sums arrive 50 to 64 ps sooner, and
the routed tile keeps +38.8, +34.5 and +42.7 ps in those units (run 27). Release 2.0 therefore
leaves the RTL as release 1.4 froze it. The testbench and its vectors are those of the release
2.0 lock, written by the generator at 0.8333 ns (``make vectors-check``), and were not edited
in this release.

The faster adders took the scan netlist to 4,695 um², for which the floorplan script's rounding
to the nearest step gave a die of 9,411 um² against 9,400. The die is now rounded down to its
steps and stays 105.84 x 88.56 um. At the top the hold repair behind the tree and on the global
routes keeps a setup margin of 30 ps, and ``make hold-cells-setup-top`` fails a routed top in
which the latest path through any delay cell keeps less (1,729 cells, worst +49.4 ps). The
entry stage's path from the FIFO's read pointer keeps +201.0 ps with no delay cell. Run 27
lists every trial and run 28 the sign-off of the trial build, which run 29 rebuilt from a
clean clone.

In run 29 the clock insertion was 580.9 ps from the pin at SS against 595 ps (585.4 ps in
release 1.4). Its latest sink was a falling-edge SRAM control flop at the top. The tiles'
latest flop arrived at 543.4 ps, 375.9 ps of it in the spine, 140.8 ps in the tile's root and
26.7 ps in its leaf (``make flat-timing``).

5 The 1.125 GHz grade
=====================

A part of release 2.0 or later that ships at 1.125 GHz comes from the same build. ``make
grade-bench`` runs the testbench on the RTL at 0.8888 ns from a scratch root and passes all 12
runs, and the vectors written there must equal release 1.4's bit for bit (``make
grade-bench-bad`` refuses a copy with one file of the 833.3 ps set). ``make grade-timing-tile
grade-timing-top grade-timing-flat`` time the routed levels, alone and flat, at 888.8 ps at SS
and FF, and fail on a negative slack. ``make grade-summary-bad`` refuses four bad report
copies. The period-derived bounds and budgets of the constraints follow the period, and the
fixed port delays stay. In run 29 the tile, the top and both levels flat meet 888.8 ps, the
flat setup at +89.2 ps. ``make grade-cases`` writes every scenario at 0.8333, 0.8611 and 0.8888
ns and requires each to keep its cases. These checks run in ``make signoff``, not in CI.

6 Release 2.1
=============

6.1 Plan
--------

Release 2.1 closes two findings of release 2.0's review in the layout and the constraints, with
the RTL, the limits and every target of release 2.0 kept. The plan was written into the
specification first (sections 10.5 and 10.6) and worked through by a review on a trial build
(design review, section 8, SD-1 to SD-9). The testbench and its vectors are those of the
release 2.0 lock and were not edited.

6.2 Synchronizers
-----------------

The kit gives no metastability data, so the synchronizer flops were characterized in the kit's
SS transistor models at 0.63 V and 100 C with the circuit simulator (``make metastability``,
run 30). Tau is 11.9 ps for the pointer synchronizers' scan flop and 15.8 ps for the reset
synchronizers' flop, which was fitted at its master latch. Every synchronizer's stages
now stand side by side in one row, on one clock leaf, with only the inverter of the QN-only
flops between the ``core_clk`` stages, and the repairs leave those nets alone. The least
``core_clk`` resolution time at SS rose from 567.2 to 699.5 ps, and the ten bits of eight blocks
have an MTBF of 1.33e5 years against the target of 1,000 (``make synchronizers``, run 32).

Two stages are kept. With the measured figures two stages side by side on one leaf give the
chip an MTBF far above its target, so the third stage that the design review's GR-2 held in
reserve was not added and the RTL is release 2.0's (specification, section 10.5). On
``cmd_clk`` the specification's 100 ps hold uncertainty needs delay between any two flops, so
the hold repair's delay cells stand between those stages. Each of those bits still has more than
3.4 ns to resolve.

6.3 Duty cycle
--------------

``core_clk`` must be 48 to 52% high at the pin. Both levels' constraints add 2% of the period to
the uncertainty of every path between its opposite edges in ``func``. The tile's read pins take
half a period, the spine's 200 ps and that term as their budget, so the tile keeps them within
175 ps. ``make half-cycle`` lists every half-cycle path group of the tile, the top and both
flat, at SS and FF, with and without the term. Sign-off's timer applies the term (run 31), and
the worst half-cycle path at SS keeps +40.5 ps with it (run 32).

6.4 Checks and release runs
---------------------------

The checks of release 2.1, ``make metastability``, ``make synchronizers`` and ``make
half-cycle``, with their bad inputs (``make metastability-bad``, ``make synchronizers-bad`` and
``make half-cycle-bad``), run in ``make signoff``, not in CI.

Run 32, the clean build of commit f300ed5, gave SIGNOFF PASS at both levels but stopped on
three grade scripts that did not read the new constraints' reports. Run 33, the clean build of
the release commit 8192607 with those scripts fixed, repeated every figure of run 32 and passed
every own check.

7 Release 2.2
=============

7.1 Plan
--------

Release 2.2 recovers area. The top's outline goal is at most 98,000 um², and every other
target of release 2.1 is kept. The testbench, its vectors and the RTL are release 2.1's. The
plan was written into the specification first (sections 9.1 and 9.2), with each width of the
floorplan taken from what its region held in release 2.1's routed top, and worked through by
a review on the first trial tops (design review, section 9, AR-1 to AR-5).

7.2 The top's outline
---------------------

The feeder strips went from 13.5 to 12.15 um and the row channels from 10.8 to 4.32 um. The
centre channel, which carried release 2.1's overflow, and the margins were kept. With release
2.1's tile this gave 263.088 x 371.520 um (97,743 um², run 34). The trials found four flow
faults, each fixed before the release. The bus registers' roots now take the rest of a delay
stage by their size, and the rows' local roots likewise. The shift round of the repair on
extracted wires aims no higher than the func round reached. A synchronizer stage that joins a
full leaf trades a register with its old leaf. The reset ports keep their buffers.

The sequencer's fence now spans the spine under the bottom SRAM pairs, without its arm up row
0's centre channel. That removed the cause of the global route overflow of releases 2.0 and 2.1
(run 36). The top row's hop registers join the command side's fence, which keeps the
port-register spread across row 3's tile edges within 20 ps (run 37). The top's global route
now ends 3 tracks over at the north end of that fence's arm, where 14 and 25 were over in
release 2.1 (``tb/pending``).

7.3 The tile
------------

The tile's scan netlist took 4,699.5 um², 70% of it in flops that the RTL fixes. Slack bought no
area, since synthesis builds only the delay evaluator's and the parameter banks' arithmetic for
speed, and does so up to about 1,000 ps. The platform barred the fractional sizes of the logic
cells, a third to a half smaller than the x1 cells. The tile's synthesis now takes them, with
the fractional inverters and the delay cells still barred, at the synthesizer's highest effort.
The scan netlist is 4,485.9 um², and the die follows one step smaller each way, 103.68 x
86.40 um (8,958 um², run 35). No RTL changed. On the recovered tile the top's die is
258.768 x 362.880 um (93,902 um²).

Two effects at the top were closed. The recovered tile's output registers stand beside their
pins, and the repair on extracted wires put a delay cell on 122 nets from the tiles' outputs
whose hold the flow's own timing read at +22 ps, so those nets are now kept from it (run 36).
The tile's lower SRAM pairs shortened the sequencer fence's box, which led to the fence across
the spine described above.

7.4 Checks and release runs
---------------------------

``make tile-area`` lists the tile's area by unit, cell class and flavour with each unit's worst
setup, and ``make power-sources`` compares the sign-off configuration's bump sites with the
build's bump report. Both have bad inputs that must fail, and both run in ``make signoff``, the
second also in CI.

Run 37, a clean build of commit cc0e370, recorded release 2.2's figures, but the top failed
sign-off's static drop on release 2.1's bump sites, and two own checks failed on the south spare
groups and on the port-register spread. A first release run on commit 1dd9f1c was stopped when
CI on that commit failed the top's floorplan check at the flow's thread count. Run 38, the clean
build of the release commit e6a19a2 under the release bars, gave SIGNOFF PASS for the tile and
the top, and every own check passed on it. The top's die is 93,902 um², setup at SS +56.7 ps and
hold at FF +5.5 ps, the block's power 254.9 mW (estimate), and the hand-off and its read-back
passed on the same build.

8 Release 2.3
=============

8.1 C at a line start
---------------------

A line command that waits through a line-start hold is taken in the first cycle after it, frame
cycle 59, and each tile of its mask loads its armed bank at the end of frame cycle 60. The tile
copied the slopes and increments into the active bank at that edge, but loaded the C
accumulator a cycle later from the armed bank, which by then held the next line's C. The marked
line then ran the next set's C with the armed set's other registers in every tile of the mask.
C is now copied into the active bank with the rest of the set, and the accumulator loads it from
that copy (run 39). The hold of 8w + 19 cycles and the tile's rule of frame cycles 58 and 59 are
unchanged. The own case ``make line-hold`` runs the top-level testbench on four such line
commands at both grades and fails on the RTL before the change.

The copy adds 128 flops to each tile, and the tile's die steps to 104.112 x 86.40 um
(8,995 um²) at its rule of 52%. On that die the last M5 straps stood 4.3 um from the core's
east edge, and the tile's static drop read 0.615% against its 0.5% share at a clock buffer in
that strip. The M5 straps are now centred across the core (run 39).

8.2 scan_en at the top
----------------------

The top held ``scan_en`` constant in both of its modes, so no path from the pin was timed. The
capture mode runs both clocks at 5.0 ns with ``test_mode`` = 1 and ``scan_en`` free, with a
third of the period outside on both clocks, and the flow repairs its setup and hold beside the
other modes. The pin now has a buffer of its own and a tree to every SE pin, clock gate and
tile (specification, section 10.4). The 592 falling-edge SRAM launch flops take their SE pins
from a branch of that tree of their own, a trunk, four branch buffers and 32 leaf buffers, each
leaf in one feeder strip. On the electrical repair's single tree they missed the capture mode's
setup by up to 338 ps behind the clock tree (run 42).

8.3 Bump map
------------

Each bump site fed both supply nets, which no package can build. The 40 sites now carry one net
each, alternating along both axes, and each pad feeds the two M9 straps of its net under it.
Sign-off's static drop at the top rose from 0.78% to 1.13% on release 2.2's layout, inside the
1.5% share (Parrot-RBF Integration Notes, section 7.2).

8.4 Documents and release runs
------------------------------

The datasheet and the specification now give the packet spacing at which no packet is dropped
during a line-start hold, a second line command's cutoff before a mark, the delay that the legal
range bounds, and the reset minimum in cycles at 888.8 ps.

Run 40, a clean build of commit d6fccaf, recorded the figures of both levels, and both passed
sign-off. Two own checks failed: a slew buffer of the placement's repair stood between two
stages of a synchronizer, and a floorplan bad case no longer landed in its channel. The top also
held 1,876 hold buffers against 1,822, and the trials that followed brought it to 1,847 with
every other target kept. Run 41, the clean build of the first release commit 83a541d under the
release bars, gave SIGNOFF PASS for the tile and the top, and every own check passed on it, but
with the hold buffer target missed that commit was not signed off.

The capture mode's setup repair behind the clock tree had 304 ends to mend, all at the
falling-edge flops' SE pins, and sized cells throughout the top for them. With those flops on
a ``scan_en`` branch of their own the repair had nothing left to do and was dropped, and the
repair on extracted wires now keeps the element bus from the capture and shift rounds, one of
which had put a delay cell on the bus and cost it its setup. The top then held 1,773 hold
buffers (run 42), and the hold breakdown now fails a top above the target. Run 43, on commit
a5a1226, passed sign-off at both levels, and one own check, the cell classes, failed on the new
branch's buffers. Run 44, the clean build of the release commit 573e462 under the release bars,
gave SIGNOFF PASS for the tile and the top, and every own check passed on it. The top's die is
94,215 um², setup at SS +55.9 ps and hold at FF +5.3 ps, capture setup +48.3 ps, the block's
power 258.7 mW (estimate), and the hand-off and its read-back passed on the same build.
