=============================
Parrot-RBF Integration Notes
=============================

1 Design
========

Parrot-RBF is hardened at two levels. The tile ``rbf_tile`` is placed eight times, in two
columns of four with the east column mirrored, beside a spine of 16 delay memories
(``fakeregfile_128x64``) and their feeders. The top ``rbf_top`` is the block that the chip
places, once for every 512 elements, on an outline of 259.632 x 362.880 um. The element bus
and ``core_rst_n`` enter on the south edge with the ``core_clk`` pin at its centre. The sample
bus, the command stream, ``cmd_clk`` and ``cmd_rst_n`` use the north edge. The tiles route on
M1 to M6 and the top on M1 to M7, and M8 and M9 carry power. The ports, the protocols and the
reset outcomes are given in the Parrot-RBF Interface datasheet.

These notes describe release 2.3. Its ports, registers, command set and reset behaviour are
those of release 1.4 (Parrot-RBF Interface datasheet, section 12), and so is every timing
counted in cycles. ``core_clk`` runs at 833.3 ps (1.2 GHz) at SS, as from release 2.0, and at
888.8 ps in a part of the 1.125 GHz grade (section 3).

1.1 Floorplan of release 2.2
----------------------------

Release 2.2 cuts the top's outline from 104,039 to 93,902 um². The tile is synthesized with the
kit's fractional logic sizes, which takes it from 105.84 x 88.56 um to 103.68 x 86.40 um, and
the feeder strips and the channels between rows are narrowed (Parrot-RBF Specification,
sections 9.1 and 9.2). The block's function and its ports are unchanged, but the chip's
floorplan must follow the points listed below, which compare release 2.1's build (run 33) with
release 2.2's (run 38, a clean build of the release commit e6a19a2).

========================== =================================== ===================================
Item                       Release 2.1                         Release 2.2
========================== =================================== ===================================
outline                    266.112 x 390.960 um (104,039 um²)  258.768 x 362.880 um (93,902 um²)
tile                       105.84 x 88.56 um                   103.68 x 86.40 um
row pitch of the tiles     99.36 um                            90.72 um
``core_clk``, ``cmd_clk``  x = 133.068 um                      x = 129.372 um
south pins                 x = 117.324 to 157.644 um           x = 113.628 to 153.948 um
north pins                 x = 114.252 to 142.668 um           x = 110.556 to 138.972 um
bump site columns          x = 33.056 to 233.056 um            x = 29.384 to 229.384 um
bump site rows             y = 21.600 to 369.360 um,           y = 22.680 to 340.200 um,
                           49.68 um apart                      45.36 um apart
M9 supply pins             41 of ``VDD`` and 42 of ``VSS``,    40 of ``VDD`` and 40 of ``VSS``,
                           y = 2.151 to 388.809 um             y = 2.151 to 360.729 um
========================== =================================== ===================================

The die is 7.344 um narrower, and the pins, the M9 straps and the bump sites are all placed from
the spine's centre line, which moves 3.672 um west. Every signal pin moves 3.696 um west to the
nearest pin track and keeps its edge, its layer, its order and its spacing, and the south and
north pins keep their distance from the die's edges (section 5.1). The bump sites stay in five
columns and two rows for each row of tiles, so the shorter row pitch moves the rows of sites
with it (section 7.2). The top keeps its 18 spare groups, 414 spare and tie cells in all
(run 38).

1.2 Earlier releases
--------------------

Release 2.1 keeps release 2.0's RTL, outline, pins and bump sites. Every synchronizer's stages
stand side by side on one clock leaf, and the constraints of both levels carry the duty cycle
of ``core_clk``, which the chip must deliver 48 to 52% high at the pin (section 3).

Release 2.0, the 1.2 GHz grade, differs from release 1.4 in the points below.

* ``core_clk`` runs at 833.3 ps (1.2 GHz) at SS, 0.63 V and 100 C, in place of 888.8 ps. The
  front end's ticks follow at one eighth of it (150 MHz), every beam gives 16-bit samples at
  18.75 MS/s, and the block still emits one sample per cycle. ``cmd_clk`` stays at 4.0 ns, and
  so do the port delays outside the block, the insertion and skew limits (section 3), the Vt
  mix and the static drop limits. The port delays are absolute, so the bus windows inside the
  block are 55.5 ps shorter than in release 1.4 (section 5.2).
* The power goals at TT on the workload are 14.4 mW per tile and 273.0 mW for the block, the
  goals of 1.125 GHz scaled by 1.2 / 1.125 (section 7.3).
* Both levels are synthesized and laid out again at 833.3 ps. The tile's outline is rounded
  down to the placement steps in place of to the nearest step, so that its utilization never
  falls below 52%. This keeps the tile at 105.84 x 88.56 um, and with it the top's outline,
  pins and bump sites.
* The top's hold repair inserts no delay cell where the latest path through it would keep less
  than 30 ps of setup slack at SS at 833.3 ps (Parrot-RBF Specification, section 15.3). The top
  holds 1,622 hold buffers among 20,061 cells, against a limit of 1,822 hold buffers and release
  1.4's 1,631 among 20,144 (run 25).
* A part of release 2.0 may ship at the 1.125 GHz grade, with ``core_clk`` at 888.8 ps. The
  same build is shown to meet that grade, by the testbench at 0.8888 ns and by the routed
  levels timed at 888.8 ps at SS and FF, the top alone and flat with the tiles (section 12).

The points below came with release 1.4 and stay in release 2.3.

* The tile mask of the line command is in the top's RTL and is laid out with the base top, in
  place of release 1.3's metal-only ECO on the top's spare cells. A line command copies the
  pending bank into the armed bank only in the tiles whose mask bit is set (Interface
  datasheet, section 8.1), as in release 1.3. Gates before each tile's ``seq_arm`` and
  ``cfg_write`` pins combine the row's arm pulse with the tile's mask bit, and these are the
  only paths between a tile and the spine that pass logic (specification, sections 9.5 and
  13.1).
* The chip receives the tile and the base top. No ECO'd top is made, and every spare cell of
  both levels is free, so the spare list of each level shows none used (section 2).
* The top's hold buffers are cut at their causes (specification, section 9.3). Its delay
  cells (HB3xp67) and the 465 flops of the ``cmd_clk`` scan chain are cells of the ASAP7 SRAM
  flavour, the kit's highest threshold, so the top's netlist needs that flavour's views
  beside those of LVT and SLVT (section 2). Two delay cells stand at the output of each of
  90 ``cmd_clk`` flops and serve all its loads, and the repair on extracted wires aims 9 ps
  of hold in place of 5 ps (section 10). Release 1.4's top held 1,631 hold buffers among
  20,144 cells, against 3,644 among 22,393 in release 1.3 (runs 25 and 21).

The points below came with release 1.3 and stay in release 2.3.

* Both levels carry spare cells for metal-only changes, in groups of 20 cells and three tie
  cells (specification, section 9.4). The tile holds 12 groups on a grid of 4 by 3. The top
  holds 18: one in each feeder strip at its tile's ``seq_arm`` and ``cfg_write`` pins, four
  beside the sequencer under row 0's memory pairs, one at the command receiver, one at the
  packet FIFO and one at each output merge stage. Each group's flop is on the clock tree and
  on no scan chain. Release 1.3 kept the outline, the pins, the bump sites and the floorplan
  of release 1.2.
* A mask of 0xFF behaves as in release 1.2. A link controller that sent mask 0 in line
  commands, which the datasheet called unused up to release 1.2, arms no tile and must send
  0xFF, so the chip team must confirm the controller's mask.

Release 2.3's figures come from its release run, run 44, a clean build of the release commit
573e462 with ``make signoff`` under the release bars, on whose build the project's own checks
were run. Release 2.1's figures are quoted from run 32, which its release
run 33 repeated figure for figure, and those of earlier releases name their runs. Release 1.4
was signed off at 888.8 ps, so its slacks are not those of the grade. A figure that rests on the
delay memory's typical-only model is an estimate and is marked so.

2 Hand-off views
================

The chip needs only the top's views, which from release 1.4 are those of the base top, and the
tile's views serve checks inside the block. The Parrot-RBF Hand-off Views datasheet lists every
file with its corner, mode and run, and the read-back check that is run on them. The views of
the top are summarized below.

============== =============================================================================
View           Content
============== =============================================================================
GDS            the top with the tiles merged in; the delay memory cells are empty
LEF            outline, signal pins on M5, supply pins on M9, every layer blocked (section 6)
Liberty        one timing view at each of SS, FF and TT, in the ``func`` mode
netlist        the routed netlist, once without and once with supply pins on every cell
SPEF           one extraction, which serves every corner
SDC            the source constraints of the ``func``, ``shift`` and ``capture`` modes, for
               reference; written constraints for the netlist in each mode; written
               constraints for each corner's timing view
spare list     the 414 spare cells and tie cells with their places, every spare free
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

The flow writes the top's LEF and its three timing views. The collected hand-off, with the
written constraints, the netlist with supply pins and the spare lists, is a separate build step
(``make handoff``), and ``make handoff-readback`` reads it back. ``make handoff`` also writes a
manifest with one row for each view, its corner, mode, commit and run. Each release's hand-off
is collected from the build of its release run (``make handoff HANDOFF_RUN=<run>``) and read
back there: release 2.3's from run 44 (section 12), release 2.2's from run 38, release 2.1's
from run 33, release 2.0's from run 29 and release 1.4's from run 25. For release 1.3 both steps
were run on the build of run 21, with
the ECO'd top in place of the base top. The written constraints hold ``core_clk`` at 833.3 ps in
the ``func`` mode and source nothing. They keep the driving cells of the source constraints, a
``BUFx2_ASAP7_75t_L`` on every input and a ``BUFx4_ASAP7_75t_L`` on each clock pin, which the
chip must replace by its own drivers so that they are not counted twice. The timing views hold
``scan_en`` and ``test_mode`` at 0, so the shift and capture modes are timed on the netlist
alone.

The netlists name cells of the ASAP7 7.5-track library in the threshold flavours listed below.
The GDS holds the layout of every cell, but a flow that reads the netlists, or checks the
layout against its cells, needs the kit's LEF, GDS and Liberty of each flavour, which the
Hand-off Views datasheet names (section 4). The SRAM flavour is new in release 1.4.

======== ==================== ====== ========================================================
Flavour  Cell suffix          Level  Cells
======== ==================== ====== ========================================================
LVT      ``_ASAP7_75t_L``     both   most cells, the spares among them
SLVT     ``_ASAP7_75t_SL``    both   faster cells where timing needs them, mostly in the tile
SRAM     ``_ASAP7_75t_SRAM``  top    the HB3xp67 delay cells of hold repair and the scan
                                     flops of chain 19 (``cmd_clk``)
======== ==================== ====== ========================================================

3 Clocks
========

The clocks are listed below.

========== ========= ======================= ===============================================
Clock      Period    Uncertainty             Relation
========== ========= ======================= ===============================================
core_clk   833.3 ps  25 ps setup, 8 ps hold  1.2 GHz, in phase with the front-end and link
                                             blocks
cmd_clk    4.0 ns    100 ps                  asynchronous to ``core_clk``
========== ========= ======================= ===============================================

The chip must deliver ``core_clk`` at the block's pin high for 48 to 52% of the period, at
every corner and at both grades. The SRAM launch flops of the spine take their inputs and drive
the macros in half a period, and the constraints of both levels charge every path between
opposite edges with 2% of the period on top of the uncertainty, 16.7 ps at 833.3 ps and
17.8 ps at 888.8 ps (specification, section 10.6). The hand-off constraints carry the term as
an uncertainty between the rising and falling edges of ``core_clk`` in the ``func`` mode.

A part of the 1.125 GHz grade runs ``core_clk`` at 888.8 ps, with ``cmd_clk`` and every limit
of this section as they are. The chip then runs the front-end and link blocks at that rate
too, because the front end's ticks come at one eighth of ``core_clk``.

The front-end and link blocks are balanced to 595 ps of insertion at SS, the specification's
limit, so the chip's tree must deliver ``core_clk`` to the clock pins of the three blocks at the
same time. The insertion and skew limits are absolute and do not follow the period, so the
595 ps is now 71% of a cycle. The insertion of this block from its ``core_clk`` pin to every
flop and memory clock pin of both levels is listed below, as the project's flat timing
measured it. The figures count from the pin, without derates and without the driver that the
constraints place in front of the pin. They include the memories' clock pins, so they are
estimates.

====== =========== ======================== ========================== ==========================
Corner Run         Latest sink              Earliest sink              Skew
====== =========== ======================== ========================== ==========================
SS     43          589.9 ps                 512.2 ps                   77.7 ps
FF     43          369.7 ps                 332.6 ps                   37.1 ps
TT     43          446.3 ps                 394.7 ps                   51.6 ps
SS     32          575.6 ps                 509.0 ps                   66.6 ps
FF     32          366.6 ps                 329.2 ps                   37.3 ps
TT     32          437.8 ps                 391.6 ps                   46.1 ps
====== =========== ======================== ========================== ==========================

The limits are 595 ps for the latest sink at SS and 100 ps of skew at every corner. Release
2.3's latest sink is a falling-edge register at the inputs of a delay memory in row 2
(``u_ram_p5_m1``), 5.1 ps inside the limit at SS, and its skew has grown from release 2.1's
66.6 ps to 77.7 ps there. Release 2.0 reached 580.9 ps at SS with a skew of 68.4 ps (run 29),
and release 1.4 585.4 ps (run 25). The registers at each tile's ports and the spine registers
facing them arrive within 12.2 ps of one another at SS, 18.7 ps at FF and 14.4 ps at TT in
release 2.3 (run 44), against a limit of 20 ps (release 2.1: 19.9, 17.2 and 17.8 ps,
release 2.0: 11.6, 15.4 and 11.5 ps). On release 2.2's outline with the top row's hop registers
(``u_row_3``) outside the command side's placement region they spread 20.8, 22.7 and 21.7 ps
(run 37), so release 2.2 keeps those registers in that region, beside tiles 6 and 7, which they
face.

The flow's own clock report of the base top takes every register at its rising clock edge and
places the tiles' registers by their timing views. It reads a smaller spread, because the
falling clock edge reaches the falling-edge registers at the memories later than the rising one.
On release 2.3's build it reads the latest sink of both levels at 567.3 ps at SS and 357.1 ps at
FF, with a skew of 49.3 and 35.2 ps (run 44), where release 2.1's build read 572.9 and 360.8 ps,
with 44.1 and 32.1 ps (run 33). Sign-off's timing of run 44 reads the mean arrival of the top's
registers at 534.7 ps at SS, driver included.

``cmd_clk`` needs no relation to ``core_clk``. The command stream is timed against it as
section 5.2 gives.

4 Resets and test pins
======================

Both resets are asserted asynchronously and released through synchronizers inside the block,
so their edges need no timing relation to either clock. The constraints bound each reset pin
to one ``core_clk`` period (833.3 ps) with no hold check. Each reset must stay low for at least
20 ns with both clocks running, which is 25 ``core_clk`` cycles or 5 ``cmd_clk`` cycles, and
must stay high for at least 20 ns after each release. The second rule bounds how often the
reset synchronizers see a release, which their MTBF counts (specification, section 10.5).

``scan_en`` and ``test_mode`` must be held at 0 in function. ``scan_en`` is the shift enable
of every scan flop and the test enable of every clock gate at both levels, so every gate is
open while it is 1. It may change only while both clocks run at 5.0 ns with ``test_mode`` = 1,
the capture mode, in which section 5.2 gives its budget. ``test_mode`` = 1 replaces the output
of each of the two reset synchronizers with its raw pin. The chains are described in section 9.

5 Pins and port timing
======================

5.1 Pin positions
-----------------

Every signal pin is a 0.024 x 0.192 um rectangle on M5 at the die edge, centred 0.096 um in
from it: at y = 0.096 um on the south edge and y = 362.784 um on the north edge. Pins stand
0.384 um apart within a group and 1.536 um apart between groups, and both clock pins lie on the
spine's centre line. The pin centres are listed below, from release 2.3's routed layout (run
41). Their edges, order and spacing have not changed since release 1.1. Every pin stands
3.264 um west of its place in releases 1.1 to 2.1 and 0.432 um east of its place in release
2.2, because the die is 6.480 um narrower than release 2.1's and 0.864 um wider than release
2.2's, and the pins are placed from the spine's centre line (section 1.1).

================================ ======= ========================================================
Pins                             Edge    x (um)
================================ ======= ========================================================
``core_clk``                     south   129.804
``elem_data[31:0]``              south   128.268 (bit 0) down to 116.364 (bit 31)
``elem_data[63:32]``             south   131.340 (bit 32) up to 143.244 (bit 63)
``elem_patch[2:0]``              south   144.780 (bit 0) up to 145.548 (bit 2)
``elem_line``                    south   145.932
``core_rst_n``                   south   114.828
``scan_en``                      south   114.444
``test_mode``                    south   114.060
``scan_in[18:0]``                south   147.468 (bit 0) up to 154.380 (bit 18)
``cmd_clk``                      north   129.804
``smp_valid``                    north   128.268
``smp_tag[5:0]``                 north   127.884 (bit 0) down to 125.964 (bit 5)
``smp_data[15:0]``               north   125.580 (bit 0) down to 119.820 (bit 15)
``cmd_valid``                    north   131.340
``cmd_data[15:0]``               north   131.724 (bit 0) up to 137.484 (bit 15)
``cmd_rst_n``                    north   137.868
``scan_in[19]``                  north   139.404
``scan_out[19:0]``               north   118.284 (bit 0) down to 110.988 (bit 19)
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
``scan_in[18:0]``,                 a third of the     0            ``core_clk``
``test_mode`` (input),             period
``scan_out[18:0]`` (output)
``scan_in[19]``, ``scan_out[19]``  a third of the     0            ``cmd_clk``
                                   period
``scan_en`` (input)                a third of 5.0 ns, 0            ``core_clk`` and
                                   1.667 ns, capture               ``cmd_clk``
                                   mode
================================== ================== ============ ====================

The delays outside are absolute and do not follow the period. At 833.3 ps the element bus
therefore has 478 ps of the cycle inside the block after its 355 ps outside, and the sample bus
388 ps after its 445 ps, both before the 25 ps uncertainty and d and both 55.5 ps less than at
888.8 ps (specification, section 13.2).

The constraints compute d at each corner from the layout, with R counted from the first
buffer on the ``core_clk`` net, so the driver that the constraints place in front of the pin
is left out of it. The element bus's maximum thus puts the front end's launch at N, and the
sample bus's minimum puts the link block's capture at N, so sign-off checks the element bus's
setup and the sample bus's hold against the chip's windows. The element bus's hold and the
sample bus's setup are checked as if the neighbours launched and captured at R, which is
harsher than the chip by d. Release 1.1 took a fixed d of 15 ps where its layout gave 69.0 ps
at SS.

The figures of release 2.3 (run 44) are listed below in ps. Each slack is sign-off's worst at
that corner in the ``func`` mode, over the paths from the ``elem_*`` inputs or over the paths to
the ``smp_*`` outputs.

=================== ========================== ========================== ==========================
Figure              SS                         FF                         TT
=================== ========================== ========================== ==========================
N                   595.0                      373.3                      449.4
R, from pin         529.3                      345.1                      408.7
d                   65.7                       28.2                       40.7
element bus setup   +60.7                      +274.1                     +202.1
element bus hold    +62.1                      +5.3                       +25.1
sample bus setup    +85.3                      +237.3                     +182.7
sample bus hold     +145.3                     +64.4                      +93.9
=================== ========================== ========================== ==========================

With the neighbours at N, the chip's slacks on the buses are those listed below, in ps. The
element bus's setup and the sample bus's hold are sign-off's, and the element bus's hold and
the sample bus's setup gain d.

============ ====== ========================== ========================== ==========================
Bus          Slack  SS                         FF                         TT
============ ====== ========================== ========================== ==========================
element bus  setup  +60.7                      +274.1                     +202.1
element bus  hold   +127.9                     +33.6                      +65.7
sample bus   setup  +151.0                     +265.5                     +223.4
sample bus   hold   +145.3                     +64.4                      +93.9
============ ====== ========================== ========================== ==========================

A later launch by the front end takes from the element bus's setup slack and adds to its hold
slack. A later capture by the link block adds to the sample bus's setup slack and takes from
its hold slack. The slacks therefore bound the insertion that each neighbour may have from its
own clock pin, as listed below in ps. The front end may lie between R less the element bus's
hold slack and N plus its setup slack, and the link block between R less the sample bus's
setup slack and N plus its hold slack.

====== ====================================== ======================================
Corner Front end                              Link block
====== ====================================== ======================================
SS     467.1 to 655.7                         444.0 to 740.3
FF     339.7 to 647.4                         107.8 to 437.7
TT     383.7 to 651.5                         226.0 to 543.3
====== ====================================== ======================================

The specification gives no insertion for the neighbours at FF and TT beyond its scaling of
595 ps, and the chip must keep them inside these windows there too. The least room is at FF,
where the front end may come at most 33.6 ps before N and the link block at most 64.4 ps after
N. Release 2.1 left 40.6 and 59.4 ps there (run 32).

The written constraints of the hand-off come from a session with the three corners loaded, in
which one reference register serves every corner (Parrot-RBF Hand-off Views datasheet,
section 3). It is not sign-off's register at any corner, so d differs by a few ps. The
constraints for the netlist hold the element bus at d of SS and the sample bus at d of FF at
every corner, and the constraints of each timing view hold that corner's d for both buses. The
written constraints of release 2.0's hand-off held d of 73.1, 33.5 and 46.6 ps at SS, FF and TT
(run 29). Read back with them, the SS timing view gave the element bus's setup at SS as
+62.6 ps, against sign-off's +63.7 ps, because the written d differs from sign-off's and
sign-off extracts its own parasitics (Parrot-RBF Hand-off Views datasheet, section 6). A chip
team that times the block by these views should allow for that difference on the element bus. In
release 1.3 it was about 3 ps (run 21). Release 2.3's read-back of the top's netlist reads
+53.6 ps of setup at SS and +4.8 ps of hold at FF against sign-off's +55.9 and +5.3 ps (run 44).

The bus registers stand close together, as listed below in ps (run 44). The arrivals are
sign-off's, with the constraints' driver and without derates, on the same basis as the
reference's arrival.

==================== ===== ==================== ==================== ====================
Registers            Count SS                   FF                   TT
==================== ===== ==================== ==================== ====================
reference register   1     534.7                347.9                412.6
element bus inputs   68    550.8 to 553.8       356.4 to 358.7       424.5 to 426.9
sample bus outputs   23    551.9 to 552.3       358.1 to 358.5       426.0 to 426.5
==================== ===== ==================== ==================== ====================

Sign-off holds every port register within 5% of the period (41.7 ps at 833.3 ps) of the mean
arrival of the top's registers. The 93 port registers that it counts stand within 19.1 ps of it
at SS, 14.3 ps at TT and 10.8 ps at FF (run 44), the latest being the element bus registers. In
release 2.1 they stood within 12.2, 8.4 and 5.5 ps (run 32).

The command stream counts from a ``cmd_clk`` reference register that sign-off read at 148.4 ps
at SS, 91.4 ps at FF and 111.2 ps at TT, driver included (run 44). Its setup slack at SS is
+1,533 ps, and its hold slack is +182.4 ps at SS, +21.0 ps at FF and +78.5 ps at TT. A
cable-link controller that is timed against ``cmd_clk`` at this block's pin must therefore hold
``cmd_valid`` and ``cmd_data`` after each edge for the reference's insertion less that slack, at
most 70.5 ps at FF and 32.6 ps at TT. At SS the slack exceeds the insertion, so no hold time is
needed there. Release 2.1 needed at most 91.7 ps at FF (run 32).

6 Abstract and blockages
========================

The top's LEF is a block of 259.632 x 362.880 um (run 44). It blocks every routing layer from M1
to M9, and the threshold-voltage layers, over the whole outline, so the chip routes nothing
across the block. The chip joins it at its signal pins on M5 (section 5.1) and at its supply
pins on M9 (section 7). The tile's LEF, which the top's own flow uses, blocks M1 to M6 over the
tile.

7 Power
=======

7.1 Supply pins and grid
------------------------

The block has one supply, ``VDD``, and its ground ``VSS``. Its supply pins are vertical straps
on M9, 2.0 um wide and running from y = 2.151 to 360.729 um: 41 of ``VDD``, centred from
x = 5.316 to 255.316 um, and 41 of ``VSS``, centred from x = 2.316 to 252.316 um, each net at
a pitch of 6.25 um (run 44). Each ``VSS`` strap stands 3.0 um west of a ``VDD`` strap. In
release 2.1 there were 41 of ``VDD`` and 42 of ``VSS`` up to y = 388.809 um. The block carries
its own grid below them, as listed below, so the chip provides no grid over the block.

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

7.2 Bump map
------------

The block is fed at the chip's bumps over it, and not along whole straps. Each bump carries one
net. The map has 40 sites, which follow the outline: five columns 50 um apart, the middle one
on the spine's centre line, and two rows for each row of tiles, a quarter of the row pitch
either side of the row's middle, so that the rows stand 45.36 um apart. ``VDD`` and ``VSS``
alternate along both axes, with ``VDD`` at the south-west site, which gives each net 20 bumps.
The smallest bump pitch is 45.36 um, along the spine, and a bump's nearest neighbour of the
same net is 67.5 um away on the diagonal. The chip must land a bump of the listed net on each
site, on a pad of at least 12 x 12 um centred on the site and joined to every M9 strap of its
net under it, or give the block the same or a stiffer supply.

The net of each site is listed below, by the site's y (rows) and x (columns) in um.

============ ========== ========== ========== ========== ==========
y            29.816     79.816     129.816    179.816    229.816
============ ========== ========== ========== ========== ==========
340.200      ``VSS``    ``VDD``    ``VSS``    ``VDD``    ``VSS``
294.840      ``VDD``    ``VSS``    ``VDD``    ``VSS``    ``VDD``
249.480      ``VSS``    ``VDD``    ``VSS``    ``VDD``    ``VSS``
204.120      ``VDD``    ``VSS``    ``VDD``    ``VSS``    ``VDD``
158.760      ``VSS``    ``VDD``    ``VSS``    ``VDD``    ``VSS``
113.400      ``VDD``    ``VSS``    ``VDD``    ``VSS``    ``VDD``
68.040       ``VSS``    ``VDD``    ``VSS``    ``VDD``    ``VSS``
22.680       ``VDD``    ``VSS``    ``VDD``    ``VSS``    ``VDD``
============ ========== ========== ========== ========== ==========

A pad of 12 um covers two M9 straps of its net, since each net's straps lie 6.25 um apart
(section 7.1). The analysis feeds each of them at three points, at the site's y and 6 um below
and above it, so each net has 120 source points. The straps are listed below.

========= ==========================================================================
Net       M9 straps fed by a bump
========= ==========================================================================
``VDD``   centred 5.750 um west and 0.500 um east of the site (x = 24.066 and
          30.316 um at the south-west site)
``VSS``   centred 2.500 um west and 3.750 um east of the site (x = 77.316 and
          83.566 um at the site x = 79.816, y = 22.680 um)
========= ==========================================================================

The static drop limit of 2% per rail is shared as 0.5% inside the tile and 1.5% at the top, with
the analysis starting at the bumps. The drop in the chip's bumps, package and board is not
counted. The figures are listed below. The top's were read on run 44's layout, fed at this
map, and count about 8.6 mW for each delay memory at 1.2 GHz (its Liberty's energy and the
specification's 2 mW), so they are estimates.

========== ====== ================================== ================================== ==========
Level      Run    ``VDD``                            ``VSS``                            Limit
========== ====== ================================== ================================== ==========
tile       43     0.34% (2.36 mV)                    0.40% (2.78 mV)                    0.5%
top        43     1.13% (7.91 mV)                    1.16% (8.15 mV)                    1.5%
========== ====== ================================== ================================== ==========

The top keeps 0.34% of its share, and the block drops at most 1.56% of its 2%. Each net has half
as many bumps as sites, so the top's drop is higher than the 0.78% and 0.71% that run 38 read
with both nets fed at every site, a map that no package can build. The worst nodes lie at the
ends of the spine, where its column of sites carries the other net: on ``VDD`` the delay memory
``u_ram_p7_m1`` at the north end, and on ``VSS`` a cell of the centre channel at the south
end. The flow's
own analysis feeds the same 120 points of each net, with 17 mW for each tile and the top's
cells at an activity of 0.2, and reads 1.23% on ``VDD`` and 1.35% on ``VSS`` on the same
layout.

7.3 Power
---------

The goals at TT on the workload are at most 14.4 mW per tile and 273.0 mW for the block. They
are the goals of 1.125 GHz (13.5 and 256.0 mW) scaled by 1.2 / 1.125, the same energy per
sample, because the workload's activity per cycle does not depend on the period.

Power is measured by sign-off at TT in the ``func`` mode, with the activity of the testbench's
workload run annotated on every pin, 82,882 at the top and 103,508 in the tile in run 44 (100%
at both levels). The activity comes from a simulation without cell delays, so glitch power is
left out. The top's sign-off counts each tile with the figure of the tile's own run, and each
delay memory with the energy of its typical-only Liberty and the specification's 2 mW, so every
figure that includes the memories is an estimate. The figures of release 2.3 (run 44) are listed
below in mW, beside the goals and release 2.1's figures (run 32).

========================= ======================= ===== =========== =========================
Part                      Power                   Goal  Release 2.1 Split
========================= ======================= ===== =========== =========================
one tile                  13.12                   14.4  13.72       internal 8.83, switching
                                                                    4.18, leakage 0.11 mW; clock
                                                                    3.52, sequential 6.60,
                                                                    combinational 3.00 mW
eight tiles               104.94                  \-    109.76      \-
top's own cells           16.25                   \-    18.32       clock 4.18, sequential 7.90,
                                                                    combinational 4.18 mW
16 memories (estimate)    137.54                  \-    137.58      105.54 mW from their Liberty
                                                                    and 32.00 mW from the
                                                                    specification's 2 mW each,
                                                                    about 8.6 mW per memory
top without tiles (est.)  153.79                  \-    155.90      \-
block (estimate)          258.73                  273.0 265.66      internal 113.01, switching
                                                                    6.64 and leakage 2.14 mW for
                                                                    the top's cells and the
                                                                    memories' Liberty energy
========================= ======================= ===== =========== =========================

The block falls by 6.93 mW from release 2.1, by 4.82 mW in the tiles, whose combinational
cells draw 3.00 against 3.88 mW per tile, and by 2.07 mW in the top's own cells, most of it in
the clock tree (4.18 against 6.11 mW).

The specification expects 13.57 mW per tile and 264.3 mW for the block from release 1.4's
figures scaled by 1.2 / 1.125 (section 12), before the cells that the grade's timing fixes
add. The memories draw more than half of the block's power, about 35 mW in each row of the
spine at 1.2 GHz, and the spine's straps and bump sites are sized for that column.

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

The block has 20 scan chains, each on one clock, as listed below from release 2.3's stitched
layout (run 44). The chain assignment is that of release 1.3. Scan shift runs both
clocks at 5.0 ns (200 MHz) with ``scan_en`` = 1 and ``test_mode`` = 1. Every flop of both
levels is a scan flop except the four flops of the two reset synchronizers, which
``test_mode`` bypasses, and the spare flops, 12 in each tile and 18 at the top. A spare flop is
on the clock tree with its D input tied low, holds no function state and is on no chain.

============ ============================= ========== ============ ===============================
Chain        Ports                         Clock      Flops        Contents
============ ============================= ========== ============ ===============================
0 to 15      ``scan_in[i]``,               core_clk   4,561 or     chain i mod 2 of tile i div 2
             ``scan_out[i]``                          4,562
16           ``scan_in[16]``,              core_clk   2,435        the 592 falling-edge flops at
             ``scan_out[16]``                                      the memories' inputs first,
                                                                   then rising-edge flops
17, 18       ``scan_in[17]``, ``[18]``,    core_clk   2,435 each   rising-edge flops of the top
             ``scan_out[17]``, ``[18]``
19           ``scan_in[19]``,              cmd_clk    465          the command receiver and the
             ``scan_out[19]``                                      packet FIFO's write side
============ ============================= ========== ============ ===============================

The tile's two chains run through its own scan pins, which the top joins to its ports. The top's
chains are ordered by clock leaf after the tree is built, falling-edge flops first, so that the
half-cycle hop from the last falling-edge flop to the first rising-edge one is short. Each scan
flop passes its inverted output to the next flop's scan input, so a chain inverts its data once
for every flop. The spares left the chains as they were in release 1.2. From release 1.4 the 465
flops of chain 19 are scan flops of the SRAM flavour (section 2), with the same function and
pins as before. The tile mask's gates hold no flop. The project's scan shift simulation shifts a
pattern through every chain of the routed netlists, 80,754 scan flops in release 2.3 (run 44),
and 79,730 in release 2.2 (run 38), release 2.1 (run 32), release 2.0 (run 29) and release 1.4
(run 25). The shift and capture modes keep their 5.0 ns at both speed grades and are signed off
with the scan budgets of section 5.2.

10 Accuracy of the tile's timing view
=====================================

The top's flow and its sign-off time the tiles by the tile's Liberty views, and the project's
flat timing reads both levels as netlists with their parasitics. On the tile's outputs the FF
view reads hold up to 1.1 ps better than the netlist does in flat timing, because the view
lumps the wire of the tile's clock pin at the pin (run 08). In release 1.3 the top's repair on
extracted wires kept 5 ps of hold in hand, as in release 1.2, for this and for the amount by
which sign-off reads the top's hold below the flow's, 1.7 ps in run 07 and 1.0 ps once the
spares were placed (run 18). Sign-off read the top's hold up to 2.2 ps below the flow's in
runs 21 and 23, so from release 1.4 the repair on extracted wires aims 9 ps. Sign-off of
release 1.4 read the top's hold at +8.0 ps at FF and its setup at +66.2 ps at SS at 888.8 ps,
and flat hold over both levels +7.4 ps (run 25).

Setup differs between the flow and sign-off too. On release 1.4's top the flow's timer read the
worst setup at +49.5 ps on the global routes and +54.1 ps on the routed netlist, against
+66.2 ps at sign-off (run 25). The hold repair's setup margin of 30 ps in release 2.0 covers
that spread (specification, section 15.3). Sign-off of release 2.0 reads the top's hold at
+7.9 ps at FF and its setup at +56.7 ps at SS at 833.3 ps. Flat hold across the tile edge at FF
is +31.0 ps, and flat hold over both levels +6.0 ps (run 29). Sign-off of release 2.3 reads the
top's hold at +5.3 ps at FF and its setup at +55.9 ps at SS, with flat hold +30.1 ps across the
tile edge and +7.0 ps over both levels (run 44). Sign-off of release 2.1 reads +7.8 ps and
+40.6 ps, with flat hold +35.0 ps across the tile edge and +7.0 ps over both levels (run 32). A
chip team that times the block by the top's own views should keep a similar margin on hold,
because the top's views were not compared with its netlist in this way.

11 What was not checked
=======================

The checks below were not made, or were made only in part.

* DRC ran on 193 of the top die's 962 windows and on 36 of the tile's 99, as sign-off samples
  them (run 44). Markers of the rules that stock blocks break too were not judged.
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
* The spare cells were checked for their number, places and tied inputs only, and were not
  simulated.
* The crossings between the clocks were checked for their structure. Gray coding, pulse widths
  and the stability of the FIFO's data were left to the testbench.
* ASAP7 has one set of extraction rules, so one extraction serves every corner.
* The neighbours' insertion at FF and TT is the specification's scaling of 595 ps at SS
  (section 5.2). Whether the front-end and link blocks scale alike was not checked.
* The kit gives no metastability data. The synchronizer flops were characterized in the kit's
  SS models at 0.63 V and 100 C with ideal input ramps and one load (run 30). The reset
  synchronizers' flop was fitted at its master latch, and its window referred to the output is
  bounded, not fixed; at the bound the chip's MTBF is about 1,200 years (specification, section
  10.5).
* The duty cycle of 48 to 52% at the ``core_clk`` pin is the block's demand on the chip and was
  not checked against the chip's clock source and tree (specification, section 10.6).
* Sign-off, power and static drop run at 833.3 ps alone. The 1.125 GHz grade is shown by the
  testbench at 0.8888 ns and by timing the routed levels at 888.8 ps at SS and FF in the
  ``func`` mode, the top alone and flat with the tiles (specification, section 15.4).

12 Sign-off status
==================

Release 2.3's release run, run 44, is a clean build of the release commit 573e462 with
``make signoff`` under the release bars. The tile gave SIGNOFF PASS in 28 checks, with setup
+41.0 ps at SS and hold +6.7 ps at FF, 13.12 mW at TT on the workload and a die of 8,995 um².
The top gave SIGNOFF PASS in 31 checks, with setup +55.9 ps at SS and hold +5.3 ps at FF,
+48.3 ps and +5.3 ps in the capture mode, a die of 94,215 um² against the goal of at most
98,000 um², 258.73 mW for the block against 273.0 mW and a static drop of 1.16% on its worse
rail (both estimates), and 20,040 cells (20,216 in release 2.1).

The project's own checks on the same build passed in the scan shift simulation through all 20
chains (80,754 flops), the four-state reset simulation (796 samples, none unknown), the
line-hold case at both periods, the flat timing at SS, FF and TT (section 3), the half-cycle
listing at both levels alone and flat, the floorplan checks of both levels, the Vt mix (SLVT
13.67% of the routed tile's cells and 9.61% of the routed top's), the hold breakdown (1,773
hold buffers against the target of at most 1,822, all traced to a clock) and the setup slack
through the top's 1,837 delay cells (worst +35.5 ps against the margin of 30 ps). The
synchronizers' check gave an MTBF of 8.13e4 years for eight blocks against a target of 1,000
years (release 2.1: 1.33e5 years). At the 1.125 GHz grade the testbench passed all 12 of its
runs at 0.8888 ns, and at 888.8 ps the tile met setup by +73.3 ps at SS and hold by +7.1 ps at
FF, the top +67.0 ps and +4.1 ps, and both levels flat +80.2 ps and +7.0 ps.

Release 2.3's first release run, run 41 on commit 83a541d, passed sign-off at both levels and
every own check, but its top held 1,847 hold buffers against the target of 1,822, so that
commit was not signed off. The release commit gives the falling-edge SRAM launch flops their
own branch of ``scan_en`` and drops the capture mode's setup repair behind the clock tree
(run 42). Run 43, on commit a5a1226, gave the same layout and figures as run 44, and failed
only the cell classes, which did not yet know the branch's buffers.

``make handoff HANDOFF_RUN=44`` collected release 2.3's hand-off from run 44's build once its
layout was complete, and ``make handoff-readback`` read every view back after the top's
sign-off. Both passed.

Release 2.2's release run, run 38, is a clean build of the release commit e6a19a2 with
``make signoff`` under the release bars. The tile gave SIGNOFF PASS in 28 checks, with setup
+42.8 ps at SS and hold +7.1 ps at FF, 12.62 mW at TT on the workload and a die of 8,958 um².
The top gave SIGNOFF PASS in 31 checks, with setup +56.7 ps at SS and hold +5.5 ps at FF, a die
of 93,902 um² against the goal of at most 98,000 um², 254.88 mW for the block against 273.0 mW
and a static drop of 0.78% on its worse rail (both estimates), and 19,775 cells (20,216 in
release 2.1).

The project's own checks on the same build passed in the scan shift simulation through all 20
chains (79,730 flops), the four-state reset simulation (796 samples, none unknown), the flat
timing at SS, FF and TT (section 3), the half-cycle listing at both levels alone and flat, the
floorplan checks of both levels, the Vt mix (SLVT 13.99% of the routed tile's cells and 8.31% of
the routed top's), the hold breakdown (1,692 hold buffers against a limit of 1,822, all traced
to a clock) and the setup slack through the top's 1,711 delay cells (worst +44.2 ps against the
margin of 30 ps). The synchronizers' check gave an MTBF of 7.73e4 years for eight blocks against
a target of 1,000 years (release 2.1: 1.33e5 years). At the 1.125 GHz grade the testbench passed
all 12 of its runs at 0.8888 ns, and at 888.8 ps the tile met setup by +71.8 ps at SS and hold
by +7.9 ps at FF, the top +75.7 ps and +5.7 ps, and both levels flat +86.1 ps and +7.9 ps.

``make handoff HANDOFF_RUN=38`` collected release 2.2's hand-off from run 38's build once its layout was complete, and ``make handoff-readback`` read every view back after the top's sign-off; both passed. Release 2.2 is signed off.

A first release run on commit 1dd9f1c was stopped after CI failed the top's floorplan check on
that commit, which found a spare group in row 0's centre channel, and commit e6a19a2 moves that
group and brings the latest clock sink, which a trial read at 596.0 ps, back inside 595 ps.

Run 37, a clean build of commit cc0e370 with ``make signoff``, which records the figures and does
not apply the release bars, was the rehearsal for release 2.2. Its tile gave SIGNOFF PASS in 27
checks. Its top passed 29 checks, with setup +56.4 ps at SS and hold +7.9 ps at FF, 254.93 mW for
the block against 273.0 mW (an estimate) and 20,072 cells (20,216 in release 2.1), and gave
SIGNOFF FAIL on the static drop check alone. The sign-off configuration still held release 2.1's
bump points, which lie on no strap of their net on the narrower die (section 7.2). The
configuration now holds release 2.2's points. The project's own checks, run afterwards on the
same build, passed but for the top's floorplan check, which found the outer south spare groups
outside their band, and the flat timing's port-register spread (section 3). Release 2.2's flow
stacks the south spare groups of each side at the middle of their memory column and keeps the
top row's hop registers in the command side's placement region.

Release 2.1's release run, run 33, a clean build of the release commit 8192607, gave SIGNOFF
PASS for the tile and SIGNOFF PASS for the top under the release bars at 833.3 ps, and every
own check passed on its build. It repeated every figure of run 32, the clean build of commit
f300ed5, which these notes quote. The top met setup by +40.6 ps at SS and hold by +7.8 ps at
FF, and the tile +40.0 ps and +6.4 ps. The top's worst setup path is a half-cycle path with the
duty-cycle term. The synchronizers' check gave an MTBF of 1.33e5 years for eight blocks, with
every ``core_clk`` synchronizer's stages on one clock net and only an inverter between them,
and the half-cycle listing passed at both levels alone and flat. In run 32 every own check
passed except three of the 1.125 GHz grade, whose summary scripts did not read the new
reports. The release commit fixed those scripts, and with them the tile, the top and both
levels flat meet 888.8 ps (flat +67.1 ps and +7.0 ps).

Release 2.0's release run, run 29, gave SIGNOFF PASS for the tile and SIGNOFF PASS for the top
under the release bars at 833.3 ps, the top with the tile's report of the same run as its lower
level. The top met setup by +56.7 ps at SS and hold by +7.9 ps at FF, and the tile +41.7 ps and
+6.0 ps. At the 1.125 GHz grade the same build gave 12 of the testbench's 12
runs at 0.8888 ns, and setup slacks at 888.8 ps of +89.3 ps in the tile, +80.7 ps at the top and
+89.2 ps flat, with hold at FF +6.0 ps flat. The project's own checks on the same build gave a
pass in the scan shift simulation through all 20 chains (79,730 flops), the four-state reset
simulation (796 samples, none unknown), the flat timing at SS, FF and TT, the Vt mix (SLVT
14.65% of the routed tile's cells and 15.04% of the routed top's), the floorplan checks of both
levels, the hold breakdown (1,622 hold buffers, all traced to a clock) and the setup slack
through the top's 1,729 delay cells (worst +49.4 ps against the margin of 30 ps).

Release 1.4 was signed off at 888.8 ps. Its release run, run 25, gave SIGNOFF PASS under the
release bars for the tile (28 checks) and the top (31 checks), the top with the tile's report
of the same run as its lower level, and every own check passed on the same build. These include
the four-state reset simulation with its armed-bank gate mutant (``make reset-mutant``) and the
gate-reset proofs, all on the RTL of both levels (specification, section 10.4), and the Vt
count of the routed top, which admits the SRAM flavour in delay cells and scan flops alone.
The top met setup by +66.2 ps at SS and hold by +8.0 ps at FF, and the tile +42.0 ps and
+7.1 ps. Timed at 833.3 ps without a new layout, release 1.4's tile missed setup by 20.5 ps and
its top by 1.5 ps (run 26), the misses that release 2.0 is built to close (specification,
section 15.3).

In run 21 the tile, the base top and the ECO'd top of release 1.3 passed sign-off under the
release bars (``SIGNOFF PASS``), each top with the tile's report of the same run as its lower
level. The ECO'd top's sign-off also held its base layers, pins, pin order, outline, M8, M9, V7
and V8 to the base top, and counted no cell added, removed, moved or resized and 89 nets
routed again. The ECO'd top met setup by +78.7 ps at SS, on a delay memory's write data, and
hold by +3.97 ps at FF. The base top met +78.8 ps and +3.97 ps. The tile met setup by +42.0 ps
at SS and hold by +7.1 ps at FF. Release 1.2's top met +79.2 ps and +4.1 ps, and its tile
+47.2 ps and +6.9 ps (run 16). The scan shift simulation of the routed netlists, the
four-state reset simulation, the flat timing at SS, FF and TT, the Vt mix, the floorplan and
spare checks, the mutant proofs and the gate-reset proofs passed on the build of run 21. The
README and the run records keep the current status and the open items.
