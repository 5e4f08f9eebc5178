=============================
Parrot-RBF Integration Notes
=============================

1 Design
========

Parrot-RBF is hardened at two levels. The tile ``rbf_tile`` is placed eight times, in two
columns of four with the east column mirrored, beside a spine of 16 delay memories
(``fakeregfile_128x64``) and their feeders. The top ``rbf_top`` is the block that the chip
places, once for every 512 elements, on an outline of 266.112 x 390.960 um. The element bus
and ``core_rst_n`` enter on the south edge with the ``core_clk`` pin at its centre. The sample
bus, the command stream, ``cmd_clk`` and ``cmd_rst_n`` use the north edge. The tiles route on
M1 to M6 and the top on M1 to M7, and M8 and M9 carry power. The ports, the protocols and the
reset outcomes are given in the Parrot-RBF Interface datasheet.

These notes describe release 1.2. Its ports, registers, command set, timing windows and reset
behaviour are those of release 1.1 (Parrot-RBF Interface datasheet, section 12). It differs
from release 1.1 in the points below.

* The command receiver's CRC of release 1.1 (Interface datasheet, section 6.3), which
  release 1.1 made as an ECO on release 1.0's routed top, now stands in the sources.
* Each tile's element history is clock-gated. It is held as 8 columns of 8 stages, and each
  column is written once in 8 cycles (Parrot-RBF Specification, section 6). At TT on the
  workload this lowered the tile from 16.84 to 12.71 mW and the block from 282.7 to 249.5 mW.
  The block's figures count the memories, so they are estimates (section 7.3).
* Both levels were built again from the RTL, so the top's clock tree, its placement and every
  figure in these notes are new. The outline, the pins, the bump sites and the floorplan are
  those of release 1.1.
* The constraints place the launch of the front-end block and the capture of the link block
  at their own insertion at every corner, where release 1.1 put them a fixed 15 ps after the
  reference register. Sign-off therefore checks the element bus's setup and the sample bus's
  hold against the chip's own windows (section 5.2).

Each figure below names the run that produced it. Run 16 is the rebuild and sign-off of
release 1.2 from a clean clone of commit 71516a5 under the release bars, and run 11 that of
release 1.1, which is quoted for comparison. A figure that rests on the delay memory's
typical-only model is an estimate and is marked so.

2 Hand-off views
================

The chip needs only the top's views, and the tile's views serve checks inside the block. The
Parrot-RBF Hand-off Views datasheet lists every file with its corner, mode and run, and the
read-back check that is run on them. The views of the top are summarized below.

============== =============================================================================
View           Content
============== =============================================================================
GDS            the top with the tiles merged in; the delay memory cells are empty
LEF            outline, signal pins on M5, supply pins on M9, every layer blocked (section 6)
Liberty        one timing view at each of SS, FF and TT, in the ``func`` mode
netlist        the routed netlist, once without and once with supply pins on every cell
SPEF           one extraction, which serves every corner
SDC            the source constraints of both modes, for reference; written constraints for
               the netlist in each mode; written constraints for each corner's timing view
============== =============================================================================

The corners are listed below. Setup is judged at SS and hold at FF, and TT serves power and
static drop.

====== ======== ============= ==========================
Corner Supply   Temperature   Use
====== ======== ============= ==========================
SS     0.63 V   100 °C        setup
FF     0.77 V   0 °C          hold
TT     0.70 V   25 °C         power, static drop
====== ======== ============= ==========================

Run 16 wrote the top's LEF and its three timing views. The collected hand-off, with the
written constraints and the netlist with supply pins, is a separate build step (``make
handoff``), and ``make handoff-readback`` reads it back. Both were run on the build of run 16.
The written constraints source nothing. They keep the driving cells of the source
constraints, a ``BUFx2_ASAP7_75t_L`` on every input and a ``BUFx4_ASAP7_75t_L`` on each clock
pin, which the chip must replace by its own drivers so that they are not counted twice. The
timing views hold ``scan_en`` and ``test_mode`` at 0, so the shift mode is timed on the
netlist alone.

3 Clocks
========

The clocks are listed below.

========== ========= ======================= ===============================================
Clock      Period    Uncertainty             Relation
========== ========= ======================= ===============================================
core_clk   888.8 ps  25 ps setup, 8 ps hold  in phase with the front-end and link blocks
cmd_clk    4.0 ns    100 ps                  asynchronous to ``core_clk``
========== ========= ======================= ===============================================

The front-end and link blocks are balanced to 595 ps of insertion at SS, the specification's
limit, so the chip's tree must deliver ``core_clk`` to the clock pins of the three blocks at
the same time. The insertion of this block from its ``core_clk`` pin to every flop and memory
clock pin of both levels is listed below, as the project's flat timing of run 16 measured it.
The figures count from the pin, without derates and without the driver that the constraints
place in front of the pin. They include the memories' clock pins, so they are estimates.

====== ========== ============== ============== ========== =====================
Corner Run        Latest sink    Earliest sink  Skew       Specification's limit
====== ========== ============== ============== ========== =====================
SS     16         585.2 ps       517.5 ps       67.7 ps    595 ps, skew 100 ps
FF     16         367.9 ps       334.6 ps       33.3 ps    skew 100 ps
TT     16         442.6 ps       398.1 ps       44.5 ps    skew 100 ps
====== ========== ============== ============== ========== =====================

At SS the latest sink is a falling-edge register at a delay memory's inputs, 9.8 ps inside
the limit, and the earliest is a feeder register. Release 1.1 reached 588.5 ps with a skew of
75.3 ps at SS (run 11). The registers at each tile's ports arrive within 12.9 ps of one
another at SS, 16.2 ps at FF and 12.8 ps at TT in run 16. The flow's own clock report of
run 16 takes every register at its rising clock edge and places the tiles' registers by their
timing views. It reads a smaller spread, because the falling clock edge reaches the
falling-edge registers at the memories later than the rising one. By that report the top's
registers, the memories' clock pins and the tiles' registers span 47.3 ps at SS and 30.2 ps
at FF.

``cmd_clk`` needs no relation to ``core_clk``. The command stream is timed against it as
section 5.2 gives.

4 Resets and test pins
======================

Both resets are asserted asynchronously and released through synchronizers inside the block,
so their edges need no timing relation to either clock. The constraints bound each reset pin
to one ``core_clk`` period with no hold check. Each reset must stay low for at least 20 ns
with both clocks running.

``scan_en`` and ``test_mode`` must be held at 0 in function. ``scan_en`` is the shift enable
of every scan flop and the test enable of every clock gate at both levels, so every gate is
open while it is 1. ``test_mode`` = 1 replaces the output of each of the two reset
synchronizers with its raw pin. The chains are described in section 9.

5 Pins and port timing
======================

5.1 Pin positions
-----------------

Every signal pin is a 0.024 x 0.192 um rectangle on M5 at the die edge. Pins stand 0.384 um
apart within a group and 1.536 um apart between groups, and both clock pins lie on the
spine's centre line. The pin centres are listed below, from the routed layout of run 16. They
are those of release 1.1.

================================ ======= ========================================================
Pins                             Edge    x (um)
================================ ======= ========================================================
``core_clk``                     south   133.068
``elem_data[31:0]``              south   131.532 (bit 0) down to 119.628 (bit 31)
``elem_data[63:32]``             south   134.604 (bit 32) up to 146.508 (bit 63)
``elem_patch[2:0]``              south   148.044 (bit 0) up to 148.812 (bit 2)
``elem_line``                    south   149.196
``core_rst_n``                   south   118.092
``scan_en``                      south   117.708
``test_mode``                    south   117.324
``scan_in[18:0]``                south   150.732 (bit 0) up to 157.644 (bit 18)
``cmd_clk``                      north   133.068
``smp_valid``                    north   131.532
``smp_tag[5:0]``                 north   131.148 (bit 0) down to 129.228 (bit 5)
``smp_data[15:0]``               north   128.844 (bit 0) down to 123.084 (bit 15)
``cmd_valid``                    north   134.604
``cmd_data[15:0]``               north   134.988 (bit 0) up to 140.748 (bit 15)
``cmd_rst_n``                    north   141.132
``scan_in[19]``                  north   142.668
``scan_out[19:0]``               north   121.548 (bit 0) down to 114.252 (bit 19)
================================ ======= ========================================================

5.2 Port timing
---------------

The front-end and link blocks launch and capture the buses at their own insertion N from
their clock pins, which the chip's tree reaches at the same time as this block's ``core_clk``
pin. N is 595 ps at SS, 373.3 ps at FF and 449.4 ps at TT (Parrot-RBF Specification, section
10.1). The constraints count every port delay from the clock's arrival at a reference
register, the one of the top's own registers that lies nearest their mean arrival at each
corner, which is also the sign-off command's reference. The clock reaches it R after the
``core_clk`` pin, so the neighbours launch and capture d = N - R after it. The delays outside
the block are listed below.

================================== ================== ============ ====================
Port group                         Max                Min          Clock
================================== ================== ============ ====================
``elem_*`` (input)                 355 ps + d         0            ``core_clk``
``smp_*`` (output)                 445 ps             -d           ``core_clk``
``cmd_valid``, ``cmd_data``        1.8 ns             0            ``cmd_clk``
``scan_in[18:0]``, ``scan_en``,    a third of the     0            ``core_clk``
``test_mode`` (input),             period
``scan_out[18:0]`` (output)
``scan_in[19]``, ``scan_out[19]``  a third of the     0            ``cmd_clk``
                                   period
================================== ================== ============ ====================

The constraints compute d at each corner from the layout, with R counted from the first
buffer on the ``core_clk`` net, so the driver that the constraints place in front of the pin
is left out of it. The element bus's maximum thus puts the front end's launch at N, and the
sample bus's minimum puts the link block's capture at N, so sign-off checks the element bus's
setup and the sample bus's hold against the chip's windows. The element bus's hold and the
sample bus's setup are checked as if the neighbours launched and captured at R, which is
harsher than the chip by d. Release 1.1 took a fixed d of 15 ps where its layout gave 69.0 ps
at SS.

The figures of run 16 are listed below in ps. Each slack is sign-off's worst at that corner in
the ``func`` mode, over the paths from the ``elem_*`` inputs or over the paths to the
``smp_*`` outputs. The element bus's setup at SS (``elem_data[32]``) is the top's worst setup
path in run 16.

====== ======= ============ ======= ================ ================
Corner N       R, from pin  d       Element bus      Sample bus
                                    setup / hold     setup / hold
====== ======= ============ ======= ================ ================
SS     595.0   531.3        63.7    +79.2 / +46.1    +209.1 / +100.1
FF     373.3   347.8        25.5    +291.9 / +11.5   +312.8 / +53.9
TT     449.4   411.3        38.1    +217.8 / +25.5   +274.4 / +72.8
====== ======= ============ ======= ================ ================

With the neighbours at N, the chip's slacks on the buses are those listed below, in ps. The
element bus's setup and the sample bus's hold are sign-off's, and the element bus's hold and
the sample bus's setup gain d.

============ ============ ============ ============ ============
Bus          Slack        SS           FF           TT
============ ============ ============ ============ ============
element bus  setup        +79.2        +291.9       +217.8
element bus  hold         +109.8       +37.0        +63.6
sample bus   setup        +272.8       +338.3       +312.5
sample bus   hold         +100.1       +53.9        +72.8
============ ============ ============ ============ ============

A later launch by the front end takes from the element bus's setup slack and adds to its hold
slack. A later capture by the link block adds to the sample bus's setup slack and takes from
its hold slack. The slacks of run 16 therefore bound the insertion that each neighbour may
have from its own clock pin, as listed below in ps. The front end may lie between R less the
element bus's hold slack and N plus its setup slack, and the link block between R less the
sample bus's setup slack and N plus its hold slack.

====== ================ ================
Corner Front end        Link block
====== ================ ================
SS     485.2 to 674.2   322.2 to 695.1
FF     336.3 to 665.2   35.0 to 427.2
TT     385.8 to 667.2   136.9 to 522.2
====== ================ ================

The specification gives no insertion for the neighbours at FF and TT beyond its scaling of
595 ps, and the chip must keep them inside these windows there too. The least room is at FF,
where the front end may come at most 37.0 ps before N and the link block at most 53.9 ps
after N.

The written constraints of the hand-off come from a session with the three corners loaded,
in which one reference register serves every corner (Parrot-RBF Hand-off Views datasheet,
section 3). It is not sign-off's register at any corner, so d differs by a few ps. The
constraints for the netlist hold the element bus at d of SS, 65.9 ps, and the sample bus at d
of FF, 29.0 ps, at every corner. The constraints of each timing view hold that corner's d for
both buses, 65.9 ps at SS, 29.0 ps at FF and 40.8 ps at TT (hand-off of the build of run 16).
Read back with these constraints, the hand-off's views give the element bus's setup at SS as
+67.9 ps on the netlist and +67.8 ps on the SS timing view, about 11 ps below sign-off's
+79.2 ps, because sign-off extracts its own parasitics (Parrot-RBF Hand-off Views datasheet,
section 6) and counts from its own reference register. A chip team that times the block by
these views should expect that figure.

The bus registers stand close together, as listed below for run 16 in ps. The arrivals are
sign-off's, with the constraints' driver and without derates, on the same basis as the
reference's arrival.

========================== ======= ============== ============== ==============
Registers                  Count   SS             FF             TT
========================== ======= ============== ============== ==============
reference register         1       553.3          360.1          427.1
element bus inputs         68      569.4 to 571.7 366.9 to 369.2 437.8 to 439.9
sample bus outputs         23      564.8 to 565.2 365.0 to 365.6 435.0 to 435.5
========================== ======= ============== ============== ==============

Sign-off holds every port register within 5% of the period (44.4 ps) of the mean arrival of
the top's registers. In run 16 the 94 port registers stood within 18.4 ps of it at SS,
12.8 ps at TT and 9.1 ps at FF.

The command stream counts from a ``cmd_clk`` reference register that sign-off read at
175.4 ps at SS, 110.1 ps at FF and 132.6 ps at TT, driver included. Its setup slack at SS is
+1,709 ps, and its hold slack is +106.2 ps at SS, +8.7 ps at FF and +44.0 ps at TT (run 16).
A cable-link controller that is timed against ``cmd_clk`` at this block's pin must therefore
hold ``cmd_valid`` and ``cmd_data`` after each edge for the reference's insertion less that
slack, at most 101.4 ps at FF, 88.6 ps at TT and 69.2 ps at SS.

6 Abstract and blockages
========================

The top's LEF is a block of 266.112 x 390.960 um. It blocks every routing layer from M1 to M9,
and the threshold-voltage layers, over the whole outline, so the chip routes nothing across
the block. The chip joins it at its signal pins on M5 (section 5.1) and at its supply pins on
M9 (section 7). The tile's LEF, which the top's own flow uses, blocks M1 to M6 over the tile.

7 Power
=======

7.1 Supply pins and grid
------------------------

The block has one supply, ``VDD``, and its ground ``VSS``. Its supply pins are straps on M9,
2.0 um wide and running from y = 2.151 to 388.809 um: 41 of ``VDD`` and 42 of
``VSS``, each net at a pitch of 6.25 um. The block carries its own grid below them, as listed
below, so the chip provides no grid over the block.

========== ============================================================================
Layer      Content
========== ============================================================================
M1, M2     rails along the rows of the spine and the channels
M5         straps at 1.08 um pitch, and at 0.54 um over the delay memories, whose supply
           pins are on M4
M6         straps at 2.16 um pitch, and the tiles' own supply pins
M7         straps at 3.24 um pitch, which join the tiles' M6
M8         horizontal straps at 6.25 um pitch
M9         vertical straps at 6.25 um pitch, the block's supply pins
========== ============================================================================

7.2 Bump sites
--------------

The block is fed at the chip's bump sites over it, and not along whole straps. The static
drop analysis of sign-off assumed the 40 sites listed below: five columns 50 um apart, the
middle one on the spine's centre line, and two rows for each row of tiles, a quarter of the
row pitch either side of the row's middle. Each site feeds the nearest ``VDD`` strap and the
nearest ``VSS`` strap on M9, at three points 6 um apart along a pad of about 12 um, with
ideal supplies at those points. The chip must land a bump on each site with both nets, or give
the block the same or a stiffer supply.

============== ==========================================================================
Item           Positions (um)
============== ==========================================================================
site x         33.056, 83.056, 133.056, 183.056, 233.056
site y         21.600, 71.280, 120.960, 170.640, 220.320, 270.000, 319.680, 369.360
``VDD`` strap  the strap centred 0.500 um east of the site
``VSS`` strap  the strap centred 2.500 um west of the site
============== ==========================================================================

The static drop limit of 2% per rail is shared as 0.5% inside the tile and 1.5% at the top,
with the analysis starting at the bumps. The drop in the chip's bumps, package and board is not
counted. The figures of run 16 are listed below. They count about 8.2 mW for each delay memory
(its Liberty's energy and the specification's 2 mW), so they are estimates. Release 1.1 gave
0.42% in the tile and 0.85% at the top on its worse rail (run 11).

========== ============================ ============================ ==========
Level      ``VDD``                      ``VSS``                      Limit
========== ============================ ============================ ==========
tile       0.31% (2.15 mV)              0.31% (2.18 mV)              0.5%
top        0.69% (4.83 mV)              0.84% (5.87 mV)              1.5%
========== ============================ ============================ ==========

7.3 Power
---------

Power is measured by sign-off at TT in the ``func`` mode, with the activity of the testbench's
workload run annotated on every pin, 84,814 at the top and 102,837 in the tile (100% at both
levels, run 16). The activity comes from a simulation without cell delays, so glitch power is
left out. The top's sign-off counts each tile with the figure of the tile's own run, and each
delay memory with the energy of its typical-only Liberty and the specification's 2 mW, so
every figure that includes the memories is an estimate. The figures of run 16 are listed
below, beside those of release 1.1 (run 09, which run 11 repeated).

================================ ========= =========== ==========================================
Part                             Power     Release 1.1 Split
================================ ========= =========== ==========================================
one tile                         12.71 mW  16.84 mW    internal 8.45, switching 4.14, leakage
                                                       0.12 mW; clock 2.84, sequential 6.22,
                                                       combinational 3.65 mW
eight tiles                      101.71 mW 134.75 mW   \-
top's own cells                  16.70 mW  16.83 mW    clock 5.33, sequential 7.31,
                                                       combinational 4.06 mW
16 delay memories (estimate)     131.11 mW 131.11 mW   99.11 mW from their Liberty and 32.00 mW
                                                       from the specification's 2 mW each,
                                                       about 8.2 mW per memory
top without its tiles (estimate) 147.82 mW 147.93 mW   \-
block (estimate)                 249.53 mW 282.69 mW   internal 106.95, switching 6.71 and
                                                       leakage 2.16 mW for the top's cells and
                                                       the memories' Liberty energy
================================ ========= =========== ==========================================

The saving is the tiles', 4.13 mW in each, from the element history's flops and the clock
tree that feeds them. The memories now draw more than half of the block's power, about 33 mW
in each row of the spine, and the spine's straps and bump sites are sized for that column.

8 Delay memory
==============

The delay memory is the kit's abstract macro. Its GDS cell is empty, its Liberty has a typical
view alone, and the constraints derate it by 10% where the cells get 5%. The chip must place
the real memory in the same outline, with the same pins, when it is assembled.

The layout routes to a copy of the memory's LEF, not to the kit's. The kit's LEF starts the
M4 supply stripes 24 nm from the signal pins on the pin edge, where wide M4 needs 72 nm, so no
wire can reach those pins cleanly, and the first route left about 1,900 spacing markers there.
The copy starts every M4 supply stripe 0.144 um in from that edge, inside the macro's own M4
obstruction, and keeps pins, obstructions and outline as they are. The top's M5 straps reach
the memory's supply through vias onto those stripes. The real memory's supply geometry is
therefore not known here, and the vias and the spacing at its pins must be checked again
with its real layout.

9 Scan
======

The block has 20 scan chains, each on one clock, as listed below from the stitched layout of
run 16. Scan shift runs both clocks at 5.0 ns (200 MHz) with ``scan_en`` = 1 and ``test_mode``
= 1. Every flop of both levels is a scan flop except the four flops of the two reset
synchronizers, which ``test_mode`` bypasses.

============ ============================= ========== ============ ===============================
Chain        Ports                         Clock      Flops        Contents
============ ============================= ========== ============ ===============================
0 to 15      ``scan_in[i]``,               core_clk   4,497 or     chain i mod 2 of tile i div 2
             ``scan_out[i]``                          4,498
16           ``scan_in[16]``,              core_clk   2,435        the 592 falling-edge flops at
             ``scan_out[16]``                                      the memories' inputs first,
                                                                   then rising-edge flops
17, 18       ``scan_in[17]``, ``[18]``,    core_clk   2,435 each   rising-edge flops of the top
             ``scan_out[17]``, ``[18]``
19           ``scan_in[19]``,              cmd_clk    465          the command receiver and the
             ``scan_out[19]``                                      packet FIFO's write side
============ ============================= ========== ============ ===============================

The tile's two chains run through its own scan pins, which the top joins to its ports. The
top's chains are ordered by clock leaf after the tree is built, falling-edge flops first, so
that the half-cycle hop from the last falling-edge flop to the first rising-edge one is short.
Each scan flop passes its inverted output to the next flop's scan input, so a chain inverts its
data once for every flop. Each tile gained 8 flops in release 1.2, the column pointer of its
element history, so its chains hold 4,497 and 4,498 flops where those of release 1.1 held 4,493
and 4,494, and the block holds 79,730 scan flops. The project's scan shift simulation passed a
pattern through every chain of the routed netlists of run 16, and the shift mode is signed off
at 5.0 ns with the scan budgets of section 5.2.

10 Accuracy of the tile's timing view
=====================================

The top's flow and its sign-off time the tiles by the tile's Liberty views, and the project's
flat timing reads both levels as netlists with their parasitics. On the tile's outputs the FF
view reads hold up to 1.1 ps better than the netlist does in flat timing, because the view
lumps the wire of the tile's clock pin at the pin (run 08). The top's repair on extracted
wires keeps 5 ps of hold in hand for this, and for the 1.7 ps by which sign-off read the top's
hold below the flow's in run 07. Flat hold across the tile edge at FF was +32.6 ps in run 16,
and the top's own hold at FF was +4.1 ps in the sign-off of run 16. A chip team that times the
block by the top's own views should keep a similar margin on hold, because the top's views
were not compared with its netlist in this way.

11 What was not checked
=======================

The checks below were not made, or were made only in part.

* DRC ran on 216 of the top die's 1,080 windows and on 36 of the tile's 99, as sign-off
  samples them (run 16). Markers of the rules that stock blocks break too were not judged.
* ASAP7 has no LVS deck. Sign-off traced the GDS's metal and vias to the cells' pins and
  extracted no device, and it traced the tiles and the memories to their pins only.
* The delay memory has an empty GDS cell and a typical-only model. Its timing, power and the
  drop around it are estimates, and its real layout was never routed to (section 8).
* No crosstalk was analysed. The router's own cures against crosstalk were turned off, because
  no limit asks for them.
* The kit has no antenna rules, so no antenna check was made.
* Power was measured at TT alone, without glitch power, and the static drop was analysed with
  ideal supplies at the bump sites. Dynamic drop and electromigration were not analysed.
* Equivalence was proved with ``scan_en`` = 0, without the scan outputs. The chains were
  checked by simulation of a shift through every chain.
* The crossings between the clocks were checked for their structure. Gray coding, pulse widths
  and the stability of the FIFO's data were left to the testbench.
* ASAP7 has one set of extraction rules, so one extraction serves every corner.

12 Sign-off status
==================

In run 16 the tile and the top passed sign-off under the release bars (``SIGNOFF PASS``), the
top with the tile's report of the same run as its lower level. The top met setup by +79.2 ps
at SS, on the element bus (section 5.2), and hold by +4.1 ps at FF. The tile met setup by
+47.2 ps at SS and hold by +6.9 ps at FF. Release 1.1's top met +76.2 ps and +4.2 ps, and its
tile +39.8 ps and +6.9 ps (run 11). The scan shift simulation of the routed netlists, the
four-state reset simulation, the flat timing at SS, FF and TT, the Vt mix, the floorplan
checks and the mutant proofs passed on the build of run 16. The README and the run records
keep the current status and the open items.
