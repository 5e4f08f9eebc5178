=============================
Parrot-RBF Integration Notes
=============================

1 Design
========

Parrot-RBF is hardened at two levels. The tile ``rbf_tile`` is placed eight times, in two
columns of four with the east column mirrored, beside a spine of 16 delay memories
(``fakeregfile_128x64``) and their feeders. The top ``rbf_top`` is the block that the chip
places, once for every 512 elements. The element bus and ``core_rst_n`` enter on the south
edge with the ``core_clk`` pin at its centre. The sample bus, the command stream, ``cmd_clk``
and ``cmd_rst_n`` use the north edge. The tiles route on M1 to M6 and the top on M1 to M7, and
M8 and M9 carry power. The ports, the protocols and the reset outcomes are given in the
Parrot-RBF Interface datasheet.

2 Hand-off views
================

The views below are delivered for both levels, built from a clean checkout.

============== =================== =================== =========================================
View           ``rbf_tile``        ``rbf_top``         Notes
============== =================== =================== =========================================
GDS            yes                 yes                 the top's GDS contains the tiles
LEF            yes                 yes                 outline, pins, obstructions, power pins
Liberty        SS, FF              SS, FF              one file per corner, each written in a
                                                       session of its own
Netlist        yes                 yes                 after routing, scan chains stitched
SPEF           yes                 yes                 one set of extraction rules for ASAP7
SDC            yes                 yes                 one file per level, a variable selects
                                                       ``func`` or ``shift``
============== =================== =================== =========================================

The slow corner is SS at 0.63 V and 100 °C, and hold is also checked at FF. The chip needs only
the top's views, and the tile's serve checks inside the block. The timing views are written
from the SDC without its driving cells, so that the chip's own drivers are not counted twice.

The delay memory is the kit's abstract macro. Its LEF and Liberty are used in every step, but
its GDS cell is empty, so the real memory must be placed in the same outline, with the same
pins, when the chip is assembled. Every figure that rests on the abstract memory (its timing,
its power and the drop around it) is an estimate.

3 Clocks and resets at the pins
===============================

The clocks are listed below.

========== ========= ======================= ===============================================
Clock      Period    Uncertainty             Relation
========== ========= ======================= ===============================================
core_clk   888.8 ps  25 ps setup, 8 ps hold  in phase with the front-end and link blocks
cmd_clk    4.0 ns    100 ps                  asynchronous to ``core_clk``
========== ========= ======================= ===============================================

The insertion delay from the ``core_clk`` pin to any flop or SRAM clock pin is at most 595 ps
through both levels, and the skew over all of them is within 100 ps. The front-end and link
blocks are balanced to 595 ps, so the chip's clock tree must deliver ``core_clk`` to the pins
of all three blocks at the same time. This block's element bus and sample bus registers are
balanced towards the neighbours, at a mean of 580 ps at SS with every one of them within
15 ps of it. The ``cmd_clk`` pin needs no relation to ``core_clk``.

Both resets are asserted asynchronously and released through synchronizers inside the block,
so their edges need no timing relation to either clock. Each must stay low for at least 20 ns
with both clocks running. ``test_mode`` and ``scan_en`` must be held at 0 in function.

4 Bus timing windows
====================

The element bus and the sample bus are timed against the neighbours' 595 ps insertion. The
constraints count every port delay from the mean clock arrival L at this block's port
registers, so they match the chip exactly when L = 595 ps. Every picosecond of d = 595 - L
comes out of the element bus's setup window and adds to the sample bus's hold requirement. The
specification derives the windows (section 13.2, Element bus and sample bus). The figures at
the pins are listed below for the port registers' target of d = 15 ps.

============ ========= ============================================== =======================
Port group   Outside   Inside, for setup                              Inside, for hold
============ ========= ============================================== =======================
``elem_*``   355 ps    493.8 ps from the pin to the port register,    met by a direct path
                       setup included
``smp_*``    445 ps    433.8 ps from the port register's clock to     at least 23 ps
                       the pin
``cmd_*``    1.8 ns    2.1 ns from the pin to the port register       \-
============ ========= ============================================== =======================

The chip must hold the front end's launch and the link's capture at 595 ps at SS, and at the
matching figure at FF. A neighbour whose insertion differs from that figure changes both
windows by the difference. The command stream is timed against ``cmd_clk`` as it reaches this
block's pin.

5 Power
=======

The block has one supply, ``VDD``, and its ground ``VSS``. The tile's power pins are on M6,
and the top joins them from its M7 straps under a mesh on M8 and M9. The top is fed at the
chip's bump sites on M9 over the block, on the grid that the specification states (section 12,
Power and IR drop), and not along whole straps. Each delay memory draws about 8 mW, 6.05 mW
from its own Liberty at 1.125 GHz and 2 mW that sign-off adds. The 16 macros draw about
129 mW, and each spine row about 33 mW in about 50 x 95 um, so the bumps and straps over the
spine are sized for that column. The static drop limit of 2% per rail is shared as 0.5%
inside the tile and 1.5% at the top. The logic's own power is measured at sign-off from the
workload run.

6 Scan
======

The block has 20 scan chains, 16 in the tiles and 4 at the top, whose assignment the
Parrot-RBF Interface datasheet gives (section 10, Scan). Scan shift runs both clocks at 5.0 ns
(200 MHz) with ``scan_en`` = 1 and ``test_mode`` = 1. ``test_mode`` = 1 bypasses the reset
synchronizers, so the reset pins act directly, and every clock gate passes the clock. The
falling-edge flops next to the macros stand at the head of their chains, and every chain runs
on one clock. The chains are stitched by location after the first placement, and the delivered
netlist holds them.

7 Sign-off status
=================

The block is handed off when both levels pass sign-off with their targets unchanged. Sign-off
status is kept in the README and runs/.
