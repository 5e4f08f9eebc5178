==========================
Parrot-RBF Hand-off Views
==========================

1 Views
=======

Both levels, the tile ``rbf_tile`` and the top ``rbf_top``, are delivered as the same set of
views, each level in a folder of its own. ``make handoff`` collects them from the routed tile
and the routed top (``build/top``), and writes a manifest beside them. The chip needs only the
top's views, and the tile's serve checks inside the block. From release 1.4 the tile mask of
the line command is in the top's RTL, so the delivered top is the base top, and every spare
cell of both levels is free.

Release 2.0 is the 1.2 GHz grade. ``core_clk`` runs at 833.3 ps in place of release 1.4's
888.8 ps, the front end's ticks at 150 MHz and every beam at 18.75 MS/s, and the power goals at
TT on the workload are 14.4 mW per tile and 273.0 mW for the block. The RTL, ports and register
map are release 1.4's. Both levels are laid out again. The tile's outline is rounded down to
the placement steps, which keeps the tile at 105.84 x 88.56 um and the top's outline as it was,
and the top's hold repair inserts no delay cell where the latest path through it would keep
less than 30 ps of setup slack at 833.3 ps. The views of both levels are written again from the
new layouts, with the files and pins of release 1.4. The same build meets the 1.125 GHz grade
(section 3).

Release 2.1 keeps release 2.0's RTL, ports, register map, period and goals. Both levels are
laid out again: every synchronizer's stages stand side by side on one clock leaf, with nothing
but an inverter between the ``core_clk`` stages, and the constraints of both levels carry the
duty cycle of ``core_clk`` as 2% of the period on the uncertainty of every path between its
rising and falling edges in the functional mode. The tile's read outputs ``rd_en``,
``rd_addr_0`` and ``rd_addr_1`` have a budget of half a period, the spine's 200 ps and that term
(633.3 ps outside the tile). The files and pins are those of release 2.0, and the tile's
outline is the same.

Release 2.2 keeps release 2.1's RTL, ports, register map, period, power goals and constraints,
and recovers area. The tile is synthesized with the kit's fractional logic sizes, and its LEF
shrinks from 105.84 x 88.56 um to 103.68 x 86.40 um. The top is laid out again on the smaller
tile with narrower feeder strips and row channels, and its LEF shrinks from 266.112 x 390.960 um
to 258.768 x 362.880 um (run 38, a clean build of the release commit e6a19a2). The files, the
pin names, their layers and their order are those of release 2.1. The top's signal pins stand
3.696 um further west, and its M9 supply pins are 40 straps of each net up to y = 360.729 um, in
place of 41 and 42 up to y = 388.809 um (Parrot-RBF Integration Notes, sections 1.1, 5.1 and
7.1). The tile's pins keep their order on its east edge.

Release 2.3 keeps release 2.2's ports, register map, period and power goals, and adds the top's
written constraints of the capture mode. The tile copies C into the active bank with the rest of
the parameter set, 128 flops more, and its LEF grows to 104.112 x 86.40 um. The top's LEF grows
to 259.632 x 362.880 um (run 44, a clean build of the release commit 573e462). Its signal pins
stand 0.432 um east of release 2.2's, and its M9 supply pins are 41 straps of each net up to
y = 360.729 um (Parrot-RBF Integration Notes, sections 5.1 and 7.1).

Release 1.3 made the tile mask as a metal-only ECO on the routed top's spares and delivered the
ECO'd top in place of the base top, beside the tile. Release 1.2's views were those of both
levels built again from its RTL.

The manifest has one row for each view, with its level, corner, mode, the commit at which it was
collected and the run that ``HANDOFF_RUN`` names. A view that is missing or empty, or a file
that is no known view, stops ``make handoff``. Each release's views are collected from the build
of its release run, with ``HANDOFF_RUN`` set to that run. Release 2.3's views were
collected from its release run, run 44, a clean build of the release commit 573e462, and read
back there (Parrot-RBF Integration Notes, section 12). Release 2.2's were collected from run 38,
release 2.1's from run 33 (run 32 gave the same views), release 2.0's from run 29 and release
1.4's from run 25. The kit's cell views are not part of the hand-off, and those that the views
need are listed in section 4.

The views of one level are listed below, with ``L`` for the level's name.

======================= =========================================================== ============
File                    Content                                                     Mode
======================= =========================================================== ============
``L.gds``               layout, the top's with the tiles merged in                  all
``L.lef``               abstract: outline, pins, obstructions and supply pins       all
``L_SS.lib`` and so on  timing view of one corner                                   func
``L.v``                 routed netlist without supply pins                          all
``L_supply.v``          routed netlist with ``VDD`` and ``VSS`` on every cell       all
``L.spef``              parasitics of the routed netlist                            all
``L.sdc``               source constraints, as signed off                           func, shift;
                                                                                    top: capture
``L_func.sdc``          written constraints for the netlist                         func
``L_shift.sdc``         written constraints for the netlist                         shift
``L_capture.sdc``       written constraints for the netlist, the top alone          capture
``L_SS_func.sdc`` ...   written constraints for the timing view of that corner      func
``L_spares.txt``        spare cells, their places and whether a change used them    all
``manifest.rst``        one row per view, with corner, mode, commit and run         \-
======================= =========================================================== ============

2 Corners
=========

Each timing view and each view's constraints belong to one of the corners below. Setup is
judged at SS and hold at FF, and TT serves power and static drop.

====== ======== ============= ===============================
Corner Supply   Temperature   Use
====== ======== ============= ===============================
SS     0.63 V   100 °C        setup
FF     0.77 V   0 °C          hold
TT     0.70 V   25 °C         power, static drop
====== ======== ============= ===============================

ASAP7 has one set of extraction rules, so one SPEF serves every corner. It is the extraction
that the final stage of the flow writes, after the last repair.

3 Constraints
=============

The source constraints select the mode from the environment and take their port budgets from
a helper of the sign-off command, which a chip team does not have. They are delivered for
reference only. The written constraints are plain SDC that sources nothing: the timer reads
the source constraints on the routed layout, with the clock tree built and all three corners
loaded, and writes out what it holds. Each file states its units (ps and fF) in its first
command.

The written constraints for the netlist keep every command of the mode: clocks, uncertainty,
propagated clocks, case analysis, port delays, loads, driving cells, derates, design rules and
exceptions. Each port delay counts from the clock arrival at a ``-reference_pin``, the
register nearest the mean arrival of the block's registers at every corner, so the budgets
move with the tree as in sign-off. They are read with the netlist and its SPEF.

A timing view holds the insertion of the block's tree in its arcs and has no inner pins. Its
constraints therefore count each port delay from the clock at the block's clock pin, at that
corner alone. An input's delay is moved later and an output's earlier by the reference pin's
arrival, late for ``-max`` and early for ``-min``. The top's element bus ``-max`` and sample bus
``-min`` also take the neighbours' offset of that corner, where the session with three corners
loaded holds the offset at SS for the first and at FF for the second (specification, section
13.2). The arrivals and the offset used are listed in each file's heading. The memory's own
derate is left out, because the memory lies inside the top's view. The timing views are written
in the functional mode, with ``scan_en`` and ``test_mode`` held at 0 at the top, so the shift
and capture modes are timed on the netlist alone.

The source and written constraints of releases 2.1 and 2.2 hold ``core_clk`` at 833.3 ps in
the functional mode, and its duty-cycle term as ``set_clock_uncertainty -rise_from`` and
``-fall_from`` between the clock's two edges, 41.7 ps for setup and 24.7 ps for hold. The shift
mode has no such term. The top's capture mode carries it at 2% of its 5.0 ns, 100 ps, because
``scan_en`` reaches the falling-edge flops there in half a cycle. A chip that runs a part at the
1.125 GHz grade uses the same views with ``core_clk`` at 888.8 ps. The arcs of the timing views
do not depend on the period, and the port delays outside the block are absolute, so only the
bounds that the constraints derive from the period follow it: the crossings and the reset pins
at one period, the test pins at a third of it and the tile's port budgets. Timed with the
833.3 ps constraints, the block is therefore judged more harshly than at 888.8 ps.

4 Netlists
==========

The two netlists of a level list the same instances, the spare cells and their tie cells
among them (section 7). Taps, decaps and fillers have no function and no timing view, so they
appear in the GDS alone. The netlist with supply pins connects ``VDD`` and ``VSS`` of the
tiles and the memories too. The memory's Liberty declares no supply pins, so a timer reports
those two pins of each memory as unmatched when it links that netlist.

The netlists name cells of the ASAP7 7.5-track library in three threshold flavours, as listed
below. The GDS holds the layout of every cell, but reading the netlists, timing them with the
SPEF or checking the layout against its cells needs the kit's views. The read-back of section
6 reads the LEF and the Liberty of all three flavours.

======== ===== ================================================================================
Flavour  Level Kit views
======== ===== ================================================================================
LVT      both  ``asap7sc7p5t_28_L_1x_220121a.lef``, ``asap7sc7p5t_28_L_220121a.gds``, the AO,
               INVBUF, OA, SEQ and SIMPLE Liberty at SS, FF and TT
SLVT     both  ``asap7sc7p5t_28_SL_1x_220121a.lef``, ``asap7sc7p5t_28_SL_220121a.gds``, the AO,
               INVBUF, OA, SEQ and SIMPLE Liberty at SS, FF and TT
SRAM     top   ``asap7sc7p5t_28_SRAM_1x_220121a.lef``, ``asap7sc7p5t_28_SRAM_220121a.gds``, the
               INVBUF and SEQ Liberty at SS, FF and TT
======== ===== ================================================================================

The SRAM flavour is new in release 1.4. The top uses it for its hold delay cells
(``HB3xp67_ASAP7_75t_SRAM``) and for the scan flops of the ``cmd_clk`` chain, and for no
other cell.

5 Delay memory
==============

The delay memory is the kit's abstract macro, with a typical view alone. Every timing view and
the abstract of the top rest on it, and its GDS cells are empty, so the real memory must be
placed in the same outline, with the same pins, when the chip is assembled. The manifest marks
each view that rests on the abstract memory, and every figure taken from them is an estimate.

6 Read back
===========

``make handoff-readback`` reads every view of the last ``make handoff`` back once. It fails on
any warning or error while a view is read, and on any object that a constraint names and the
views lack. The checks are listed below.

==================================== ============================================================
Views                                Check
==================================== ============================================================
GDS with the LEF                     one top cell named as the level, inside the LEF's outline, no
                                     empty cell but the memory's
LEF, timing view and its constraints the same signal pins in both views, the corner's supply and
                                     temperature, every constraint resolved on one instance of the
                                     block, port slacks
Netlists, SPEF and constraints       links, every loaded net annotated at every corner, every
                                     constraint resolved, port slacks and the slacks of all ends
==================================== ============================================================

The port slacks are tabulated beside the output and overall slacks of the sign-off run, whose
reports are given by ``HANDOFF_SIGNOFF_TILE`` and ``HANDOFF_SIGNOFF_TOP``. Sign-off extracts
its own parasitics, so the port slacks agree within a few ps, and a path along long wires can
differ by more. In the shift mode the
open timer passes no rising edge through a clock gate whose test enable is held at 1, so the
registers behind the gates are timed apart from sign-off there. Each run also reads a copy of
the top's SS constraints with the port ``smp_valid`` renamed, which must be refused.

7 Spare cells
=============

Both levels carry groups of spare cells for metal-only changes. Every group holds the cells
below in a block about 3.2 um wide, with three ``TIELOx1`` cells whose nets hold each data
input low, at most 16 inputs to a tie cell. The outputs are open. The flop's clock pin is on
the clock tree and its D pin is tied, so the timer sees no unclocked register. No spare is on
a scan chain, and every spare is fixed in place.

One group contains the cells below, all of the LVT library.

====================================== ========
Cells                                  Count
====================================== ========
``INVx1``, ``BUFx2``                   2 each
``NAND2x1``, ``NOR2x1``                2 each
``AND2x2``, ``OR2x2``, ``AO21x1``      2 each
``AOI21x1``, ``OAI21x1``, ``AO22x1``   1 each
``XOR2x1``, ``XNOR2x1``                1 each
``DFFHQNx1``                           1
``TIELOx1``                            3
====================================== ========

The groups stand where a late change of the data flow would need gates, as listed below.

========= ====================================== ===================================================
Level     Groups                                 Place
========= ====================================== ===================================================
rbf_tile  ``spare_c<column>r<row>``, 12          a grid of 4 by 3 over the core, no logic cell more
                                                 than 20 um from a group's centre
rbf_top   ``spare_strip_<patch>``, 8             in each feeder strip, between the tile's ``seq_arm``
                                                 and ``cfg_write`` pins
rbf_top   ``spare_south_<side>_<n>``, 4          under row 0's SRAM pairs, two on each side of the
                                                 centre channel, beside the sequencer
rbf_top   ``spare_receiver``, ``spare_fifo``     at the command receiver and the packet FIFO
rbf_top   ``spare_merge_<stage>``, 4             at each output merge stage
========= ====================================== ===================================================

No group stands in row 0's centre channel, where the buses from the south end turn north. The
tile's spares serve a change inside the tile, which changes all eight instances and the
tile's views, so a change of the top takes the top's spares. The flop of ``spare_receiver``
is clocked by ``cmd_clk`` and every other spare flop by ``core_clk``, so a change in the
command clock's domain has one spare flop, at the command receiver.

``make handoff`` writes the list of each level as ``L_spares.txt``, a heading line that starts
with ``#`` and then one line per cell in the columns below.

============ ==================================================================================
Column       Content
============ ==================================================================================
instance     ``<group>_<index>``, or ``<group>_tie_<index>`` for a tie cell
cell         the cell's master
x_um, y_um   lower left corner of the placed cell, in um
orient       orientation as placed
group        the group that the cell belongs to
state        ``free``, ``used`` (an output drives a load) or ``tie``
drives       the nets that a used cell or a tie cell drives, otherwise ``-``
============ ==================================================================================

No change has used a spare since release 1.4, so the list of each level must show every spare as
``free``. Release 1.3's list of the top showed the 32 spares that its ECO took. For each gate of
a later change, the free cell of that function nearest to its drivers and loads is taken from
the list. Each input that the gate needs is taken off its tie net and connected to the
functional net, the inputs left over stay on the tie net, and the output is routed to the loads.
A flop needs only D and QN, because its clock pin is already on the tree, behind a leaf buffer
of the routed layout. Cells must never be moved, since the change keeps every base layer. The
list written from the changed layout must show each cell taken as used, with the nets that it
drives.
