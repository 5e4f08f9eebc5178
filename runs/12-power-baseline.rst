=====================================================
Run 12: power of release 1.1, the starting point
=====================================================

Commit 761acd5 (release 1.1) was built on this machine in a clone of its own, tile and top to
their final databases, and the sign-off's power check alone was run on each level
(``signoff run ... --only power``, TT, activity of the workload run). The tile gave exactly the
16.84 mW that release 1.2 sets out to lower by 20%, so this build is the reference of the
release's before-and-after tables.

Tile
====

The power check reported the following::

    PASS  power        3 of 3 items passed, 305 s
            note: activity comes from a run without cell delays, so glitch power is left out
    figures: power_mw=16.844

Its instance list, summed by ``scripts/power_units.py``, is listed below in mW. The unit is
the first part of a cell's name, and the synthesized logic outside the registers carries no
unit, so it falls under the top level of the tile with the window registers.

================ ====== ======= ====== ===== ======= =======
Unit             Flops  Flops   Gates  Clock Logic   Total
================ ====== ======= ====== ===== ======= =======
top level        384    0.816   \-     \-    3.561   4.377
clock tree       \-     \-      \-     3.936 \-      3.936
g_compensate     2,176  3.848   \-     \-    \-      3.848
u_delay_eval     796    1.423   \-     \-    \-      1.423
u_accumulate     1,059  1.138   0.004  \-    \-      1.142
u_read_control   360    0.674   \-     \-    \-      0.674
u_cic            745    0.441   0.014  \-    \-      0.454
u_extractor      208    0.453   \-     \-    \-      0.453
u_halfband       675    0.388   0.009  \-    \-      0.397
u_config         2,448  0.061   0.038  \-    \-      0.099
u_output         136    0.038   0.004  \-    \-      0.042
whole tile       8,987  9.278   0.069  3.936 3.561   16.844
================ ====== ======= ====== ===== ======= =======

The element history's 2,048 flops draw 3.62 mW, 1.77 uW each, almost all of it internal power
at the clock pin, since every one of them is clocked in every cycle. Three of beam 4's, at the
head, the middle and the end of the shift register, read (instance, cell, internal, switching,
leakage and total power in W)::

    g_compensate[4].u_compensate.history[0][1]$_DFF_P_   SDFHx1_ASAP7_75t_L 1.876e-06 1.665e-07 2.599e-09 2.045e-06
    g_compensate[4].u_compensate.history[31][1]$_DFF_P_  SDFHx1_ASAP7_75t_L 1.882e-06 1.345e-07 2.608e-09 2.020e-06
    g_compensate[4].u_compensate.history[63][1]$_DFF_P_  SDFHx1_ASAP7_75t_L 1.882e-06 3.042e-07 2.597e-09 2.189e-06

Top
===

The top's power check needs the tile's report, so it ran after a power-only run of the tile
in the same build. Without a signed-off tile report it counted the top's own cells and the
memories, 147.93 mW, and left the tiles out; with the eight tiles at 16.844 mW the block comes
to 282.68 mW, as run 11 gave. Of the 147.93 mW, the memories take 131.11 mW (their Liberty
energy of 99.1 mW with the specification's 2 mW a macro), and the top's own cells 16.83 mW:
flops 7.30 mW, of which the feeders' 4,520 gated flops draw 1.94 mW, the clock tree 4.23 mW,
and the other cells 5.26 mW.
