======================================================
Run 22: first build of release 1.4, where the cells go
======================================================

Commit d24d169 folds release 1.3's tile mask into the top's RTL, with release 1.3's flow
unchanged. ``make -j3 top views-top`` built both levels from the RTL. The top's placed cells
were then counted by kind (``make cell-classes-top``) and its hold buffers by capture clock,
mode, path class, cell and chain (``make hold-breakdown-top``, added in commit 6819e24). The
same counts of run 21's routed top were taken in the same way on that run's build before it
was cleared. Cells leave out taps, end caps, the SRAMs and the tiles.

Cells by kind
=============

================================ ============ ============
Kind                             Run 21       Run 22
================================ ============ ============
synthesized logic                14,325       14,356
hold buffers                     3,644        3,255
repeaters on long nets           2,532        2,201
clock tree                       1,035        1,002
load and slew repair             279          209
port buffers                     132          132
spare cells (54 of them ties)    414          414
tie cells                        28           28
timing repair                    4            0
total                            22,393       21,597
================================ ============ ============

Hold buffers
============

The breakdown is the same in both builds, so run 22's stands for both. Three quarters of the
hold buffers sit on ``cmd_clk`` paths, whose 100 ps of hold uncertainty holds in both modes,
and half of all of them on the scan hops of the command chain (chain 19, 465 flops).

======================================== ============ ============
Capture clock, mode, path class          Run 21       Run 22
======================================== ============ ============
``cmd_clk``, shift, scan hop             1,669        1,644
``cmd_clk``, func, flop to flop          795          655
``cmd_clk``, both modes, flop to flop    146          87
``cmd_clk``, func, port                  101          100
``core_clk``, shift, scan hop            327          267
``core_clk``, func, flop to flop         334          250
``core_clk``, func, port                 204          205
other (ports, crossings)                 68           47
total                                    3,644        3,255
======================================== ============ ============

The repair chose HB3xp67 (1,928 in run 22), HB1xp67 (785) and HB2xp67 (522), all LVT, and 20
plain buffers. Of the 1,235 driver nets behind the hold buffers, 708 carry three or four in a
chain. A ``cmd_clk`` scan hop needs about 80 ps at FF (100 ps of uncertainty and the SI pin's
hold, less the flop's 30 ps clock to output), which takes three or four LVT delay cells of 24 ps
at most. The repair puts a chain before each load that misses, so a flop whose scan hop and
functional loads both miss gets two (run 21 carried 226 such extra buffers on ``cmd_clk``
nets).

Timing of the flow on extracted wires: setup +63.1 ps at SS, hold +5.2 ps at FF in both modes.
No sign-off ran on this build.
