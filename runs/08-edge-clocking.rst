=========================================================
Run 08: the tile edge in flat timing, and the top's clock
=========================================================

These runs took the port-register spread at the tile edge from 46.6 ps to 11.8 ps at SS, closed
the top's global route on the entry-stage RTL, and cut the routed top from 24,174 to about
21,500 cells. They are trial builds of the top in their own folders, each on the commits named
below plus the change it tried, with the tile of run 05. The closing run (run 09) rebuilt both
levels from a clean checkout.

The flat timing check itself was wrong
======================================

Each level's SPEF ends a net that crosses the tile edge at the tile pin. Read together in one
flat session, the timer annotated neither part of such a net, so 1,590 nets, the tile clock
pins among them, were timed with no wire at all::

    Found 1590 partially unannotated drivers.
    Net u_tile_1/core_clk
     Wire capacitance: 0.000

``scripts/stitch_spef.py`` now joins the two parts of each such net into one network, and the
flat check fails where a loaded net is left without parasitics. Given a boundary SPEF with a
tenth of its nets left out, it fails::

    flat timing: FAIL: func fast: 159 partially annotated nets and 0 loaded nets without parasitics

On the run 07 build the correction moved the figures as listed below.

================================================ ============== ==============
Figure (run 07 build)                            Before         After
================================================ ============== ==============
tile port registers, u_tile_1, SS                544.6-548.3 ps 552.2-555.9 ps
setup WNS across the tile edge, SS               +153.6 ps      +137.4 ps
hold WNS across the tile edge, FF                +1.2 ps        +23.0 ps
port-register spread, SS / FF                    46.6 / 34.4 ps 46.6 / 36.2 ps
================================================ ============== ==============

With the whole wires the tile's FF view and its netlist read hold across the edge alike: on
584 paths the view reads from 9.8 ps worse to 1.1 ps better than the netlist. The 1.1 ps comes
from the view's clock pin, whose wire it lumps at the pin. The 8 ps of hold that the top's repair
kept in hand for the difference was covering the fault of the check, and is now 5 ps.

Where the spread came from
==========================

The split of the run 07 spread by tile showed that the tile's own port registers lie within
3.7 ps. The spine registers facing a tile spread over 25 to 46 ps, for two reasons. Registers
went to the tree of the row where they were placed, so part of ``u_row_1`` hung on row 0's tree
and part of ``u_row_3`` on row 1's, and the row trees came up to 35 ps apart. Each row was also
matched to the middle of the tile's earliest and latest clock paths (150 ps) rather than to its
port registers (152 ps and up, with the pin's wire).

The facing registers of each row now have a tree of their own, fed from the row tap and matched
to the tiles' port registers, whose arrival by clock pin slew the tile's views stage writes
(``rbf_tile_SS_port_clock.txt``). The match takes whole delay stages, then sizes the facing root
and each tile feed, and the leaves of the facing tree are sized to the tree's mean first.

Trial builds
============

Each build below added the change named in its row to the one above it. Global-route figures are
taken after the repair on the global routes, from which detailed routing starts; routed figures
are the flow's after the repair on extracted wires. Flat figures are from ``make flat-timing``.

====== ===================================== =============== ============= ======== ====== ============= =============
Build  Change                                Global route    Routed        Overflow Cells  Flat spread   Insertion,
                                             setup SS / hold setup / hold                  SS / FF (ps)  skew SS (ps)
                                             FF (ps)         (ps)
====== ===================================== =============== ============= ======== ====== ============= =============
topf   facing trees (run 07 placement)       -150.1 / -1.8   +68.9 / +8.0  79       24,292 13.0 / 18.3   597.8, 89.6
topf2  chains by clock leaf, no dead buffers -175.4 / -0.0   +60.5 / +8.0  185      21,847 16.1 / 15.5   606.5, 87.6
topf3  entry stage (RTL bef4e95)             -159.7 / -3.1   +47.7 / +8.0  107      22,135 \-            \-
topf4  delay cells for hold only, trunk      +51.7 / -9.3    +60.5 / +5.0  110      21,425 19.4 / 19.5   569.9, 72.7
       aimed 27 ps short, hold margin 5
topf5  facing leaves balanced after the      +53.9 / +1.3    +64.9 / +5.0  95       21,438 14.8 / 15.7   574.4, 78.8
       match
topf6  facing leaves balanced before the     +56.1 / -0.3    +60.9 / +5.2  137      21,472 11.8 / 16.5   574.0, 84.1
       match (commit d6970e6)
topf7  M5 and M7 keep back 0.15 of their     +54.3 / +0.9    \-            75       \-     \-            \-
       tracks (global route only)
topf8  M3 too                                +53.6 / +1.5    +61.0 / +5.2  30       21,455 \-            \-
====== ===================================== =============== ============= ======== ====== ============= =============

In topf and topf2 the tile pins came 26 ps after the trunk's aim on the routes, and a
falling-edge feeder register on row 1's local tree reached 606.5 ps from the pin, over the
595 ps limit. The trunk is now aimed short by that much.

The global route of topf3, on the entry-stage RTL, still missed by 159.7 ps, now on the entry
stage's clock-gate enable::

    load_slew3219/Y (HB1xp67_ASAP7_75t_L)   39.6 fF   745.8 ps slew   305.3 ps
    u_entry_stage.u_data_gate.u_cell/ENA                              -159.7 ps

The repair of slew and setup had driven the long wire with a delay cell, which the top's flow
had freed for every repair. The delay cells now serve hold repair alone, and from topf4 on the
global route meets setup with TNS 0.

Chains by clock leaf took the top's hold buffers from 5,921 to 3,862. Of those left, about
2,700 sit on the 465 ``cmd_clk`` flops, whose 100 ps of hold uncertainty every hop of their
chain must cover. The placer's buffer tree on the scan tie-off, which lost all its loads to the
stitching, is gone (312 cells).

The global route of topf6 ended with 137 tracks of overflow on about 100 gcell edges, every
one in the centre channel and over the SRAM pairs of row 0 at 30 to 40 um from the south edge,
where the buses from the element input stage and the sequencer turn north, and all of them on
the vertical layers. M3 has only the channel's width there, and M5 and M7 run over the macros.
With those three layers keeping back 0.15 of their tracks, as M6 does, the overflow fell to 30
tracks and the detailed router still ended without a violation (topf8).

Clean rebuilds
==============

The first clean rebuild of 4b2ad24, which carried that setting, passed the tile's sign-off and
failed the top's on two checks::

    fail port_skew/func/SS/core_clk: 0.04753 ns (at most 0.04444),
         u_sample_output.smp_data[12]$_DFF_P_/CLK at 0.57, mean 0.5224; 23 of 94 port registers over
    fail setup_slack_ns: 0.073743, recorded as 0.11595 (within 0.0178)

The trunk, aimed 27 ps short of the tile pins, had brought them to 375 to 396 ps, and the top's
registers to a mean of 522 ps, so the sample bus registers stood 48 ps after it. The routes had
added only about 10 ps to the tile pins, where topf2 had seen 26, because the facing trees no
longer took tile stages on the global routes. The trunk is aimed 15 ps short again. The record
check compares with ``runs/signoff.csv``, which still held run 07's figures.

The next rebuild (daf9dec) stopped in detailed routing with one V6 cut spacing violation at the
overflow spot, which 20 rounds did not clear, so the three layers keep back 0.25 again. In that
build, as in every trial, row 0's facing tree came 8 to 9 ps late on the global routes, and the
match delayed both tiles by a whole stage. A late facing tree within one stage is now left to
the sizing, since a tile stage moves the tiles' latest registers, which the insertion limit binds.

Left open
=========

The global route ends with about 100 tracks of overflow at row 0's centre channel, which the
detailed router clears.
