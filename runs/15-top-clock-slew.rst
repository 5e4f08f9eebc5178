=================================================
Run 15: top on the new tile, clock slew at TT
=================================================

The working build of commit 6c27f62 laid the top out again on the release 1.2 tile of run 14,
with the neighbours' arrival now stated in the constraints at every corner, and ran its whole
sign-off. The block's power met its goal, 249.62 mW against 256.0 mW, and the layout passed
every drawn, timing and simulation check but one::

    FAIL  clocks       14 of 16 items passed, 280 s
            fail slew/func/TT: 98.061 ps (at most 60), u_row_3.cfg_write_q[1]$_DFF_P_/CLK; 22 of 7774 pins over
            fail slew/shift/TT: 98.061 ps (at most 60), u_row_3.cfg_write_q[1]$_DFF_P_/CLK; 22 of 7774 pins over
    FAIL  levels       0 of 1 items passed, 0 s
            fail rbf_tile: build/signoff/rbf_tile/report.json says FAIL
    FAIL  goals        3 of 4 items passed, 0 s
            fail pending/power_mw: nothing fails under the pending row rbf_top:goals:power_mw: remove the row
    FAIL  record       17 of 18 items passed, 0 s
            fail power_mw: 249.62, recorded as 282.6 (within 5.65)
    SIGNOFF FAIL rbf_top (not signed off): 27 passed; failed: clocks, levels, goals, record; not applicable: frozen, antenna, rebuilt

The levels, goals and record failures follow from the met goals and the tile report of run 14.

Cause
=====

The 13 registers of ``u_row_3`` that face the tiles of row 3 lie at y = 200 to 227 um, and
their leaf buffer ``clkbuf_leaf_11_clk_facing_3_net`` was placed beside them by the tree
builder, at (132.3, 212.0). Before the detailed placement of the clock tree stage, the flow
draws unnamed cells into the fenced groups whose members are all their neighbours. The leaf's
driver had joined patch 7's feeder strip, and the leaf's registers belong to no group, so the
driver's vote alone took the leaf into the strip, and detailed placement moved it to the
strip's corner at (144.9, 300.2), 90 um from its registers. Release 1.1's top had the same
leaf at the same place, but with 2 registers on it, which stayed under the limit.

Fix
===

A clock buffer now joins a group only when every cell that it drives belongs to that group
(``flow/top/groups.tcl``, commit f9042b1). The same build with the rule passed sign-off's
``clocks`` and ``slack`` checks, and the own flat timing check gave the figures below.

============================== ================== ==================
Flat timing, func              6c27f62            with the rule
============================== ================== ==================
insertion from the pin, SS     591.1 ps           585.2 ps
insertion from the pin, FF     370.5 ps           367.9 ps
insertion from the pin, TT     446.0 ps           442.6 ps
port spread, SS / FF / TT      19.3 / 16.9 / 17.6 12.9 / 16.2 / 12.8
setup WNS, SS                  +42.4 ps           +42.4 ps
hold WNS, FF                   +5.0 ps            +5.1 ps
============================== ================== ==================

The layout of 6c27f62 also read a port skew of 42.3 ps at SS against sign-off's 44.4 ps,
because its element bus registers came 24 ps after the mean of the top's registers (the
flow's clock report: 587.0 against 562.9 ps). With the rule they stand at 579.4 ps against a
mean of 558.4 ps.

By unit, the top's own cells drew 16.8 mW as in run 12, so the block's saving is the tiles'
(8 x 4.13 mW).
