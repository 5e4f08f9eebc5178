=============================================
Run 04: line-start announcement and tile trim
=============================================

A line command taken one cycle before a mark on a block boundary armed the tile too late for
the second evaluator, which needed the armed bank five cycles before the line's first frame.
Block 0 of such a line ran on a mix of two parameter sets. The race run of the testbench
missed it because its racing lines reused one parameter set; once each racing line got a new
set, it failed at commit 261ff10 with 936 block-0 samples matching neither outcome.

The line start is now announced 16 cycles ahead of the line's first frame, the frame phase
moved to 24 cycles after the patch-0 beat, and the tile switches its evaluator at element 0
of the new frame (commit bd0e6c7). The second evaluator is gone. A line command must be taken
two cycles before a mark to arm that line (commit 61c8d6a), which the interface datasheet's
10 ns bound then holds.

======================================== ============ ============
Figure (tile synthesis)                  Before       After
======================================== ============ ============
cells                                    26,115       21,290
registers                                9,645        8,987
estimated slack                          +7 ps        0 ps
patch-0 beat of B0 to the first sample   145 cycles   169 cycles
======================================== ============ ============

With 21,300 cells at eight beams the tile is below the 26,000 estimate, so ``BEAMS`` stays at
8 and the specification carries the corrected size.
