================================
Run 25: release 1.4, clean build
================================

A clean clone of commit 6b427ba, with the locked limits beside it, ran ``make -j3 signoff
SIGNOFF_JOBS="6 --release"``. The run rebuilt both levels from the RTL with their spare cells,
signed off the tile and then the top, and ran every own check on the same build. It took
88 min (5,263 s) and ended with exit code 0. ``make handoff HANDOFF_RUN=25`` and ``make
handoff-readback`` ran on the same build.

Sign-off
========

The verdicts under the release bars::

    SIGNOFF PASS rbf_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS rbf_top: 31 passed; not applicable: frozen, antenna, rebuilt

The lock check ran and passed at both levels, and the record check compared the figures with
``runs/signoff.csv`` (16 of 16 at the tile, 18 of 18 at the top). The tile's figures equal run
21's, because its flow reads no SRAM-flavour view and its layout is release 1.3's bit for bit.
The top's figures equal those of the last trial build of run 23.

================================== ============== ============== ==============
Figure                             Tile           Top            Top, run 21
================================== ============== ============== ==============
setup at SS / hold at FF (ps)      +42.0 / +7.1   +66.2 / +8.0   +78.8 / +3.97
power at TT, workload (mW)         12.72          249.79 (est.)  250.49 (est.)
IR drop                            0.37%          0.84% (est.)   0.84% (est.)
placed cells                       24,643         20,144         22,393
cell area (um²)                    5,063.1        4,110.5        4,347.6
wire length (um)                   116,016        275,538        302,569
================================== ============== ============== ==============

The top's DRC ran on 216 of its 1,080 windows and found nothing in the judged rules, the first
release build with the repair on extracted wires routed from M2 (run 24). Sign-off's mutant
check still lists the two top survivors of earlier runs, within its bars: the delay memory's
read enable stuck at 1 and the reset left out of beam 5's armed-bank gate in tile 1.

Own checks
==========

Every own check passed: the scan flush through all 20 chains (79,730 flops), the reset X-check
(796 samples, none unknown) and its armed-bank gate mutant failing in all 2,100 checked
cycles, the Vt mix (SLVT 6.88% of the tile's and 0.01% of the top's synthesized cells, and
9.45% of the routed top's 20,144 cells, of which 2,183 are of the SRAM flavour) with its bad
copy refused, the floorplan and spare checks of both levels with every bad copy failing as
expected, the mutant proofs (5 of 5, worst 100.6 s of 600), the gate-reset proof of both
levels and of its bad copies (8 and 5 gates, exactly the broken ones), the cell classes (0
unclassified), the hold breakdown (1,631 hold buffers, all traced to a clock) with its bad copy
refused, the testbench at 0.8333 ns (12 of 12), the scenario cases at three periods with both
bad copies refused, and the grade timing with both bad report copies refused.

============================== =========================== ===========================
Flat timing                    Run 25                      Run 21, base top
============================== =========================== ===========================
setup at SS                    +37.4 ps                    +37.4 ps
hold at FF                     +7.4 ps                     +5.0 ps
insertion from the pin, SS     585.4 ps                    576.2 ps
skew, SS / FF                  76.2 / 41.8 ps              65.2 / 33.2 ps
port spread, SS / FF / TT      11.1 / 13.7 / 10.8 ps       12.0 / 17.5 / 14.5 ps
============================== =========================== ===========================

The insertion grew by 9 ps against run 21's base top and keeps 9.6 ps to the 595 ps limit.

Cells and hold buffers
======================

The top's cells and hold buffers are those of run 23's last trial, against run 21 and run 22:

================================ ============ ============ ============
Kind                             Run 21       Run 22       Run 25
================================ ============ ============ ============
synthesized logic                14,325       14,356       14,329
hold buffers                     3,644        3,255        1,631
repeaters on long nets           2,532        2,201        2,407
clock tree                       1,035        1,002        1,036
load and slew repair             279          209          143
port buffers                     132          132          132
timing repair                    4            0            24
spare cells and tie cells        442          442          442
total                            22,393       21,597       20,144
================================ ============ ============ ============

======================================== ============ ============ ============
Capture clock, mode, path class          Run 21       Run 22       Run 25
======================================== ============ ============ ============
``cmd_clk``, shift, scan hop             1,669        1,644        719
``cmd_clk``, func, flop to flop          795          655          74
``cmd_clk``, both modes, flop to flop    146          87           241
``cmd_clk``, func, port                  101          100          65
``core_clk``, shift, scan hop            327          267          240
``core_clk``, func, flop to flop         334          250          211
``core_clk``, func, port                 204          205          68
other (ports, crossings)                 68           47           13
total                                    3,644        3,255        1,631
======================================== ============ ============ ============

The delay cells are 1,612 HB3xp67 of the SRAM flavour and 19 plain buffers, on 1,041 driver
nets; 527 of them carry one cell and 454 two. The hold buffers are 45% of run 21's, under the
release's goal of half. The top's 20,144 cells stand against the 20,600 that the goal implied.

Second clock grade
==================

The grade timing of this build at 833.3 ps (``make grade-timing-tile grade-timing-top``):

========= ======= ====== ============ ========== ======================================
Level     Corner  Check  WNS / TNS    Failing    Worst
========= ======= ====== ============ ========== ======================================
rbf_tile  SS      setup  -20.5 / -329 40         ``u_delay_eval`` 19, ``u_config`` 12,
                                                 ``u_cic`` 9; carry chains of 8 to 11 FAx1
rbf_tile  FF      hold   +7.4         0
rbf_top   SS      setup  -1.5 / -2.0  2          ``u_entry_stage.entry_data[0]`` and
                                                 ``[77]``, from the FIFO's read pointer
                                                 through one SRAM-flavour HB3xp67 of 290 ps
rbf_top   FF      hold   +9.0         0
========= ======= ====== ============ ========== ======================================

The tile's worst path runs from ``u_delay_eval.g_beam[0].product_x[3]`` to ``whole[9]``
through 21 stages of 713 ps, 8 of them full adders (310 ps). The top's timing takes the tile
as its view. Both levels flat are in run 26.

Hand-off
========

``make handoff`` wrote 30 views of the tile and the top, at commit 6b427ba and run 25, with
their spare lists: the tile's 12 groups hold 240 cells and 36 tie cells, the top's 18 groups
360 cells and 54 tie cells, none used in either. The read-back passed at every corner and
mode. Both GDS outlines match their abstracts, and the top's SRAM cells are empty as expected.
Read back, the top's netlist gives setup +54.1 ps at SS and hold +9.0 ps at FF in the flow's
own timer, against sign-off's +66.2 and +8.0 ps. The whole run, with the hand-off and its
read-back, took 100 min (6,009 s).

Global route
============

The top's global route ends 24 tracks over the adjusted capacity after the repair on the
global routes, 27 after the first pass, at the foot of the sequencer fence's arm in row 0's
centre channel, as in run 23; the detailed route ends with no violation. The item stays in
``tb/pending``.
