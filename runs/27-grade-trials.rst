==========================================
Run 27: trial builds at the 1.2 GHz grade
==========================================

Each trial built the levels from synthesis to the repair on extracted wires with ``core_clk`` at
833.3 ps in the design descriptions, the constraints and the sign-off configuration, on the RTL
of release 1.4. The first trial (A) used release 1.4's flow unchanged. B to E laid out the top
alone on A's synthesized top and routed tile, each with one change. F built both levels again
with the changes that were kept, and is the build that run 28 signed off. Slacks are the flow's
on extracted wires (``reports/timing``), setup at SS and hold at FF, unless marked as
sign-off's. The changes landed with the release 2.0 flow commit.

Tile
====

Synthesized for 833.3 ps, the tile met the period without an RTL change. The synthesis estimate
gave 9 ps in hand, and the routed tile +28.6 ps in A and +34.5 ps in F. The three carry chains
that missed 833.3 ps in run 26 keep their full adders, but the sums come out 50 to 64 ps sooner
with the logic that synthesis builds for the shorter period. The worst path of each unit in the
routed tile at 833.3 ps, before (run 25's tile, as timed in run 26) and after (F):

================== ============================================ ================== ==================
Unit               Worst path at SS                             Run 25's tile      F
================== ============================================ ================== ==================
``u_delay_eval``   ``product_x`` to ``whole``                   -20.5 ps, 8 FAx1,  +38.8 ps, 11 FAx1,
                                                                arrival 965.3 ps   arrival 901.8 ps
``u_config``       ``active_focus_step[0]`` to                  -18.1 ps, 11 FAx1, +34.5 ps, 10 FAx1,
                   ``focus_value[23]``                          arrival 970.1 ps   arrival 916.0 ps
``u_cic``          ``u_accumulate.sample_read`` to              -12.7 ps, 8 FAx1,  +42.7 ps, 7 FAx1,
                   ``state_3[13]``                              arrival 946.9 ps   arrival 898.2 ps
``u_halfband``     to ``outer_pair`` or ``positive_part``       +5.2 ps            +47.9 ps
================== ============================================ ================== ==================

In the focus update the ripple runs through 11 full adders before the 888.8 ps netlist's
lookahead, and the 833.3 ps netlist takes the carry into a chain of AOI21 and OAI21 gates after
two adders. In the delay sum the 888.8 ps netlist's OA332 and AO332 lookahead gave way to AO32
and AO21 gates.

Sign-off of A's tile (``signoff run signoff/rbf_tile.toml -D synth=... -D final=...``) passed
every check but two: the record, which still held the 888.8 ps figures, and the goals::

    FAIL  goals        1 of 2 items passed, 0 s
            fail die_area_um2: 9411.4 (at most 9400)
    figures: ... power_mw=13.484 period_ns=0.8333 setup_slack_ns=0.035679 hold_slack_ns=0.007332

The faster adders took the scan netlist from 4,672.6 to 4,695.0 um², and the floorplan script,
which rounded the die to the nearest step, gave 106.272 x 88.56 um where release 1.4 had
105.84 x 88.56 um. The die is now rounded down (``flow/tile/floorplan.tcl``), which keeps it at
105.84 x 88.56 um (9,373 um²) with the utilization at 52.41% against the setting of 52%. Cell
areas from 4,658.1 to 4,697.0 um² give that die, so the netlist has 2.0 um² in hand.

Top
===

The trials of the top:

====== ================================================= ======= ====== ============== ========
Trial  Change                                            Hold    Top    Setup SS /     Overflow
                                                         cells   cells  hold FF (ps)   (first /
                                                         (a)                           repair)
====== ================================================= ======= ====== ============== ========
A      release 1.4's flow at 833.3 ps                    1,816   20,311 +46.2 / +9.0   14 / 14
B      hold repair behind the tree and on the global     1,816   20,311 +46.2 / +9.0   14 / 14
       routes with a setup margin of 20 ps
C      the same with 300 ps, to see the margin act       \-      \-     +26.4 / +9.0   16 / \-
D      the same with 30 ps                               1,816   20,311 +46.2 / +9.0   14 / 14
E      D, and repeaters driven by a register outside     \-      20,328 +21.1 / +9.1   18 / 11
       every fence kept out of the fences
F      D, on the tile of the rounded-down outline        1,622   20,085 +49.4 / +9.0   15 / 31
====== ================================================= ======= ====== ============== ========

(a) ``make hold-breakdown-top``. On A it first stopped with ``hold breakdown: FAIL: hold buffer
hold5944: input net _07906_ has no driver``: the delay cell stands on a tile output
(``u_tile_4`` ``out_data[7]``), and the script looked up LEF pins by bus name where the view
names each bit. The script now takes both forms (``scripts/hold_breakdown.py``). The column
counts the delay cells that the breakdown finds; C and E were not counted.

The setup margin of the hold repair changed nothing at 20 and 30 ps (B and D equal A to the
cell), because the delay cells of A already kept at least 46.2 ps of setup slack at SS. At
300 ps the result moved (C), so the repair honours the margin. D's 30 ps is the one that the
specification derives (section 15.3) and the flow keeps. The flow's timing now lists the setup
slack of the latest path through each delay cell (``reports/timing/func_slow.hold_cells_setup.txt``)::

    delay_cells                    1729
    worst_setup_slack_ps           49.4
    margin_ps                      30.0
    below_margin                      0

Run 26's entry-stage miss is gone: in F the latest path from the packet FIFO's read pointer to
the entry stage has +201.0 ps at SS and no delay cell (``u_packet_fifo.read_pointer[0]`` to
``u_entry_stage.entry_data[64]``, two repair buffers and two slew buffers on the way).

Global route
============

The global route overflows at the north end of the sequencer fence's arm in row 0's centre
channel (x 130 to 135.6 um, y 36 to 41 um), as in release 1.4. On A the arm's north 8.4 um held
184 cells at 67.6% of its area at placement, against 43% in its south half; 93 of them were
repair buffers on the entry stage's outputs, which the fence drew in because their only fenced
neighbour was the sequencer. E kept such repeaters out of the fences. The arm's north end then
held 97 cells at 56.5%, but the first pass overflowed by 18 tracks against 14, and setup fell to
+21.1 ps, since 563 more repair buffers stood outside the fences, so the change was taken out.
With the two attempts of run 23 (long nets kept to M4 to M7, and M3 kept back by 0.20), this is
the third attempt that did not clear the overflow. The arm is 4.2 um wide between the row's
SRAM pairs, and the 78 bits of ``entry_data`` and the row's own buses enter it from the north
over the same vertical tracks however its cells are spread. F's global route ends 31 tracks
over after the repair and 15 after the first pass. The item stays in ``tb/pending``.

Not checked
===========

The trials were not signed off, except A's tile. The trials B to E reused A's synthesized top
and routed tile, so their differences come from the top's layout alone.
