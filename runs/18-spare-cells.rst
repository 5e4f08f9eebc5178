===============================================
Run 18: spare cells in both levels, row 0 route
===============================================

The working build of commit f9ebfe3 laid out both levels again from the unchanged RTL with the
spare groups of specification section 9.4, and signed off the tile and the base top. The tile
keeps its outline and the top its floorplan, channels, pins and bump sites. The same build
carries the fix of the top's global route overflow at row 0's centre channel.

Spare cells
===========

The groups go in after global placement, so the tile's floorplan, sized at 52% from the
synthesized area, does not change. The first builds showed three faults, each fixed before
this run:

- A flop with its clock pin tied was an unclocked register, and the placement guards stopped
  the tile (``check_setup: There are 12 unclocked register/latch pins``). The spare flops are
  on the clock tree now, the group's one cell that is not held against optimization.
- A tie cell and its net of one name stopped sign-off's netlist reader (``Cannot add cell
  \spare_fifo_tie_0 because a signal with the same name was already created``). The nets are
  ``<group>_low_<k>``.
- The repair on extracted wires moved spare cells with its hold buffers, and the router left
  a loop on a tie net (``Loop spare_strip_4_tie_1 M1``). The spares are fixed in place once
  the legalizer has placed them.

The placed levels hold the plan, as the floorplan checks show::

    spares: 12 of 12 groups, 276 cells (planned 12 groups of 20 cells and 3 TIELOx1_ASAP7_75t_L), 0 used
    spare reach: 22460 logic cells, the furthest ... 19.261 um from spare_c1r2 (limit 20.0 um)
    spare_strip_4 at (114.642, 219.510) um, 2.778 um from the seq_arm pin of u_tile_4 (limit 3.228)

=========== ======= ====== ========== ====================================================
Level       Groups  Cells  Area (um²) Places
=========== ======= ====== ========== ====================================================
rbf_tile    12      276    26.9       a 4 by 3 grid, at most 19.3 um from any logic cell
rbf_top     18      414    40.4       8 feeder strips, 4 under the south SRAM pairs, the
                                      command receiver, the packet FIFO, 4 merge stages
=========== ======= ====== ========== ====================================================

Row 0's global route
====================

Since run 08 the top's global route had ended with overflow at the centre channel of row 0,
76 tracks in run 16, which the detailed router cleared. The congestion report put 418 nets
through the box x 129.9 to 136.3, y 33 to 39 um, 49 of them element bus nets. ``buffer_ports``
placed the bus's 68 input buffers at their pins, the legalizer pushed them out of the
sequencer's fence to the top of its centre-channel arm, 37 um north, and every bit ran up the
channel and back down to its register at y = 3 to 8 um. The port and repair buffers now join
their fenced groups before detailed placement, and stay beside their registers. Three attempts
were judged at global route on a scratch build of release 1.2.

================================================= ============ ================ ==========
Attempt                                           Overflow     Setup / TNS (ps) Hold (ps)
================================================= ============ ================ ==========
release 1.2 (run 16)                              76 (76)      -14.5 / -25.3    -1.7
1: buffers join their groups before legalizing    10 (3)       +61.0 / 0        +1.6
2: as 1, joined cells moved beside their members  5 (15)       +55.9 / 0        -3.2
3: as 1, sequencer entry registers left unfenced  3 (3)        -32.6 / -32.6    +2.2
this run: attempt 1 with the spares               14 (2)       +45.8 / 0        +2.1
================================================= ============ ================ ==========

The overflow is given after the repair on the global routes, with the first route's in
brackets. Attempt 1 was taken. The second lost hold and the third missed setup on
``entry_address`` to ``cfg_addr`` once those registers went north. The 14 tracks left are one
each, at the top of the sequencer fence's channel arm, which stays 0.95 dense with the timing
buffers of the 81 entry-data bits and the south clock tree's leaf buffers. A global route
without overflow stays open (``tb/pending``).

Results
=======

The tile and the base top passed every check of their sign-off, the base top with its DRC on
the same 216 windows as before. The figures below are sign-off's, against run 16's.

================================== ================== ==================
Figure                             Run 16             Run 18
================================== ================== ==================
tile setup at SS / hold at FF      +47.2 / +6.9 ps    +42.0 / +7.1 ps
tile power at TT, workload         12.71 mW           12.72 mW
tile IR drop                       0.31%              0.37%
tile placed cells                  24,623             24,643
top setup at SS / hold at FF       +79.2 / +4.1 ps    +78.8 / +3.97 ps
block power at TT (estimate)       249.53 mW          250.49 mW
top IR drop (estimate)             0.84%              0.84%
top placed cells                   21,021             22,393
================================== ================== ==================

The own flat timing check on the same build gave insertion 576.2 ps from the pin at SS
(585.2 in run 16), skew 65.2 ps at SS and 33.2 ps at FF, port spread 12.0, 17.5 and 14.5 ps at
SS, FF and TT, setup +37.4 ps and hold +5.0 ps. The scan flush passed on all 20 chains and the
reset X-check on 796 samples.

The top's hold at FF fell 0.13 ps under release 1.2's, on a command FIFO scan hop that the
flow's repair on extracted wires had left at +5.0 ps, its margin::

    u_packet_fifo.g_entry[3].stored[11]$_DFF_P_/QN -> hold7526 .. hold7528 -> stored[52]/SI
    slack (MET) 0.0040

With a 6 ps margin (commit 89ab196) the same build read +4.70 ps in sign-off's slack check,
for 80 more hold buffers, but its release run failed the top's DRC among those buffers
(run 20). The margin is 5 ps again (commit d4e19ff), and the shortfall of 0.13 ps stays open.
