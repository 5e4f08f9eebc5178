===================================================
Run 06: clock tree, routing and sign-off of the top
===================================================

The top was taken from placement to GDS on the tile's routed views. Each row below changed
one thing after reading the reports.

=== =============================================== =================================================
#   Change                                          Result
=== =============================================== =================================================
1   stock tree on all sinks                         gated flops 110 to 250 ps late, hold -147 ps,
                                                    about 10,600 hold buffers
2   placed trunk and H-tree to four row taps,       skew 82 ps, tile edge within 7.6 ps, 22,476 cells
    gated trees first, rows matched to the tile's
    insertion
3   first global route                              114,532 tracks over; 5,643 nets crossed the SRAM
                                                    columns
4   scan chains by column, feeder logic fenced      1,146 crossings, no gcell short of tracks; the
    into its strips, no crosstalk buffers           router's crosstalk cures had added 6,461 buffers
5   first detailed route                            1,945 markers, M4 spacing at every SRAM pin edge
6   SRAM abstract with its M4 supply stripes        router clean
    started inside the macro's obstruction
7   grid: M5 straps at half the pitch, SRAM grid    static drop at the bump sites VDD 1.51 to 1.18%,
    halo halved                                     VSS 1.68 to 1.36% (the flow's own estimate)
8   command receiver and FIFO fenced at the north   SS insertion 591 to 575 ps, skew 71 ps
    end, sequencer at the south end
=== =============================================== =================================================

The kit's SRAM abstract starts its M4 supply stripes 24 nm from the signal pins, where wide M4
needs 72 nm, so no wire reaches those pins cleanly. The flow writes a copy whose supply stripes
start 0.144 um in, inside the macro's own M4 obstruction, with pins, obstructions and outline
unchanged (``flow/top/ram_lef.tcl``); sign-off is given that copy. The macro is a stand-in
with an empty GDS, so its real supply geometry is not known here.

At the global route the worst setup slack was -216 ps, on the one-cycle path from the packet
FIFO's read side at the north end to the sequencer at the south end (about 400 um). The repair
round on extracted wires closes it (+76 ps at SS). The fix is in the RTL: a register stage on
the FIFO's output half-way down the spine. It is not made, so detailed routing started from a
global route that did not meet timing.

The first whole sign-off of the top (commit 17a1571, snapshot of that build) read these lines::

    FAIL  electrical   17 of 19 items passed
            fail slew/func/SS: 1 pins over; worst load_slew9287/A 0.2595 ns (at most 0.25)
    FAIL  crossings    1 of 2 items passed
            fail unlisted/func: 374 crossings with no [[crossing]] entry
    FAIL  ir           1 of 2 items passed
            fail drop/VSS: 1.6736 % (at most 1.5), 11.7 mV at u_ram_p7_m1.u_macro
    PASS  slack        42 of 42 items passed
    PASS  lvs          7 of 7 items passed
    PASS  routing      6 of 6 items passed

The crossings were listed in ``signoff/rbf_top.toml`` with their schemes. The repairs now keep
10% of the slew limit in hand, and the repair round on extracted wires also starts on a slew
over the limit. The bump sites feed their straps at three points along the pad rather than at
its centre alone.
