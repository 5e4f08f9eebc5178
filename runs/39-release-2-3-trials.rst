=============================================================
Run 39: the tile's C copy, the bump map and the capture mode
=============================================================

Release 2.3 mends a tile fault that gave a marked line the next line's C, feeds the top's static
drop from a bump map with one net per bump, and times ``scan_en`` in a capture mode at the top.
Each change was tried on its own build before the release run. Slacks are the flow's after the
repair on extracted wires unless marked as sign-off's.

C from the armed bank
=====================

A line command that waits through a line-start hold is taken in frame cycle 59, and each tile
of its mask loads its armed bank at the end of frame cycle 60. The tile copied C_INC, SX, SY
and F_INC into the active bank at that edge, but loaded C_acc a cycle later straight from the
armed bank. The own case ``make line-hold`` (``tests/cases/line_hold``) failed on the RTL of
commit 6c4af48 at both periods, on every marked line of its four rounds::

    sample 0 (tile 0, beam 0, block 0 of the line at tick 257): -166 fits the pending set's C with the armed set's other registers (armed set 11, pending set -117)
    line hold: 0 of 2 periods pass

With C copied into the active bank at the end of frame cycle 60 and C_acc loaded from that copy
(commit 749211f), both periods pass with 2,560 samples each, and the twelve bench runs, the
four-state bench and sign-off's lock, design, bench and mutants groups of both levels pass.

The copy adds 128 flops to each tile. The scan netlist grew from 4,485.9 to 4,526.2 um², and at
the tile's rule of 52% the die stepped from 103.68 to 104.112 um wide, 8,995 um², and the top's
die from 258.768 to 259.632 um (94,216 um²). On that build (commit 6b356ae) the tile's sign-off
failed its static drop share:

========================== ================= ================= ==========================
Tile build                 Die width (um)    Static drop,      Worst node
                                             VDD / VSS
========================== ================= ================= ==========================
release 2.2 (run 38)       103.68            0.47% / 0.48%     a hold buffer
C copy, straps at 0.300    104.112           0.585% / 0.615%   ``clkbuf_leaf_119_core_clk``
                                                               (102.2, 51.6 um)
C copy, straps centred     104.112           0.337% / 0.397%   the same buffer, and
                                                               ``clkbuf_5_25__f_core_clk``
========================== ================= ================= ==========================

The M5 straps started 0.30 um inside the core's west edge at a pitch of 5.4 um, so the last
pair stood 3.8 um from the east edge on the narrower die and 4.3 um on the wider one. The rails
of that strip feed its clock leaf buffers from one side only. The straps are now centred on
their tracks, about 2.3 um from either edge (commit 432c53d). This is also the likely cause of
the 0.553% that release 2.1's first trial read on a die one step wider (run 31). The tile's
flow then read setup +34.0 ps and hold +7.1 ps, and sign-off's power 13.12 mW (12.62 mW in
release 2.2).

On the C copy's tile with the release 2.2 top flow (commit 749211f), sign-off's slack group
read setup +12.2 ps at SS and hold +3.1 ps at FF at the top (+56.7 and +5.5 ps in run 38).
The worst setup end was a scan hop from a falling-edge SRAM control flop of pair 7 to the
sequencer's ``cfg_data[10]`` SI pin, and the worst hold an element bus input.

Bump map
========

Each of the top's 40 bump sites fed both nets, 3 um apart, which no package can build. The new
map keeps the 40 sites, gives each one net, alternating along both axes from VDD at the
south-west site, and feeds the two M9 straps of its net under a 12 um pad at three points each
(commit 6b356ae). The grid is unchanged, so the drops were read on release 2.2's layout, built
again from commit ceb333e.

=========================== ======================= =======================
Analysis                    Both nets at each site  One net per bump
=========================== ======================= =======================
sign-off, top               0.78% / 0.71%           1.13% / 1.13%
flow's own analysis, top    1.12% / 1.17%           1.23% / 1.29%
sign-off, tile              0.47% / 0.48%           unchanged
=========================== ======================= =======================

The worst nodes lie at the ends of the spine, where its column of sites carries the other net.
The top's figures rest on the SRAM's typical-only power and are estimates. The top's check
counts the tile's power only from a tile report whose inputs include the tile's GDS. A first
trial without it read 0.754% / 0.689% with no tile power at all.

Capture mode
============

The capture mode (commit d6fccaf) was tried on release 2.2's layout, built again from commit
ceb333e and laid out anew from placement. The first constraints, without a buffer on the
``scan_en`` port, without the mode's reset crossings and without the duty-cycle term, failed
sign-off's electrical, crossings and slack groups (capture setup -3.3 ps and hold -106.5 ps at
SS, hold -69.0 ps at FF). The final change passed sign-off's sdc, constrained, slack, clocks,
electrical, exceptions, crossings and corners groups:

======================================== ================== ==================
Ends of ``scan_en``                      Setup, SS          Hold, FF
======================================== ================== ==================
SE of the 592 falling-edge flops         +107.9 ps          +2,399 ps
SE of the rising-edge flops              +2,141 ps          +16.2 ps
test enables of the 66 core_clk gates    +2,396 ps          +126.5 ps
test enables of the 4 cmd_clk gates      +2,324 ps          +177.7 ps
the tiles' ``scan_en`` pins              +2,442 ps          +144.3 ps
======================================== ================== ==================

The mode's worst paths at sign-off were +109.9 ps of setup at SS and +6.6 ps of hold at FF, the
latter on a path that func shares. The ``scan_en`` tree is the port buffer and 493 buffers,
inverters and delay cells, up to 17 deep, with an insertion of 104 to 618 ps at the top's sinks
at SS. ``func`` stayed within the layout's noise (+55.2 / +6.6 ps), with 1,767 hold buffers
against the limit of 1,822.

Not run
=======

None of these builds ran the whole sign-off. Equivalence, structure, routing, DRC and LVS were
left to the release run, and the capture trial's hand-off was read back by hand only.
