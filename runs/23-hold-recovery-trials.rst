=================================================
Run 23: trial builds of the top's hold recovery
=================================================

Each trial laid out the top alone, from the floorplan to the repair on extracted wires, on run
22's tile and synthesized top, with one measure added to the one before. The measures landed in
commits 7118bbe, 101e0a7, 551620f and 91d4dd1. Hold buffers are counted by ``make
hold-breakdown-top``, cells as in run 22. Slacks are the flow's on extracted wires unless
marked as sign-off's (``signoff run ... --only slack,clocks``, with ``-D final=`` on the trial's
folder).

Measures
========

========================================================== ========= ====== ============ =============
Trial                                                      Hold      Top    Flow hold FF Sign-off hold
                                                           buffers   cells  / setup SS   FF / setup SS
========================================================== ========= ====== ============ =============
run 22, LVT delay cells HB1 to HB3                         3,255     21,597 +5.2 / +63.1
SRAM-flavour HB1 to HB3                                    2,506            +5.0 / +69.4
SRAM-flavour HB3 alone                                     2,332            +5.1 / +14.5
and the ``cmd_clk`` flops in the SRAM flavour              1,994            +5.5 / +16.8
and the first repair on scan and functional loads together 2,033 (a)        +5.4 / +35.7
repair behind the tree at -20 ps, extracted wires at 5 ps  1,742     20,265 +5.1 / +55.7 +3.6 / +65.9
the same at 7 ps                                           1,825     20,348 +7.1 / +55.7
repair behind the tree at -40 ps, 7 ps                     1,795            +7.1 / +54.4
and two shared delay cells at 90 ``cmd_clk`` flop outputs  1,568     20,081 +7.1 / +54.6 +6.2 / +66.2
and the repair on extracted wires routed from M2           1,566     20,079 +7.0 / +53.6 +4.8 / +66.2
and the repair on extracted wires at 9 ps                  1,631     20,144 +9.0 / +54.0 +8.0 / +66.2
========================================================== ========= ====== ============ =============

(a) Counted from the repair's messages. With ``scan_en`` free, the first repair behind the tree
found the scan hops and the functional paths together, but still put a chain before each load;
the measure was taken out again.

The SRAM flavour's HB3xp67 gives 40 ps at FF where the LVT cell gives 24 ps, and the command
flops' clock to output is 15 ps slower at FF (45 against 30 ps). A scan hop between command
flops then needs 64 ps, two delay cells. The setup slack of +14.5 and +16.8 ps came from the
repair on extracted wires, which met hold on the element bus inputs with slow delay cells; once
the repair behind the tree left misses of up to 20 ps to the routed stages, that repair added
far fewer cells and setup stayed above +53 ps. Behind the tree the repair reads the wires and the
clock skew from the placement, and chains that it completed there kept 20 to 50 ps of hold
slack on the routes: 563 of run 23's 1,994 delay cells stood before loads with 45 ps or more.

The shared cells go at the output of each ``cmd_clk`` flop whose endpoints, up to three gates
on, are all ``cmd_clk`` registers and one of them functional: the 64 payload flops, 14 header
flops, 11 ``data_q`` flops and the FIFO pointer and reset synchronizer stages (``flow/top/
driver_delays.tcl``). A payload bit had carried two cells before the next flop's scan input and
three before the FIFO entries; it now carries two shared cells and one more before the entries.

With the repair on extracted wires routed from M2 (run 24), sign-off read +4.8 ps on one path
where the flow read +7.0 ps: the command receiver's ``last_word[11]`` self-loop behind a
14 fF wire. The margin of that repair went to 9 ps, which gave +8.0 ps in sign-off for 65 more
cells.

Last trial
==========

The last trial's breakdown, against run 22:

======================================== ============ ============
Capture clock, mode, path class          Run 22       Last trial
======================================== ============ ============
``cmd_clk``, shift, scan hop             1,644        719
``cmd_clk``, func, flop to flop          655          74
``cmd_clk``, both modes, flop to flop    87           241
``cmd_clk``, func, port                  100          65
``core_clk``, shift, scan hop            267          240
``core_clk``, func, flop to flop         250          211
``core_clk``, func, port                 205          68
other (ports, crossings)                 47           13
total                                    3,255        1,631
======================================== ============ ============

The delay cells are 1,612 HB3xp67 of the SRAM flavour, with 19 plain buffers. The placed cells:

================================ ============ ============
Kind                             Run 22       Last trial
================================ ============ ============
synthesized logic                14,356       14,329
hold buffers                     3,255        1,631
repeaters on long nets           2,201        2,407
clock tree                       1,002        1,036
load and slew repair             209          143
port buffers                     132          132
timing repair                    0            24
spare cells and tie cells        442          442
total                            21,597       20,144
================================ ============ ============

Sign-off's slack and clock checks on the last trial: hold +8.0 ps at FF and setup +66.2 ps at
SS in both modes; ``core_clk`` arrival 547.5 ps at SS, port-register skew 13.8 ps at SS (limit
44.4 ps). Its partial sign-off with ``--record`` wrote the top's figures into
``runs/signoff.csv``: cell area 4,110.5 um², wire length 275,538 um. Its power figure, 148.1 mW,
left the tiles out, because the tile's report that the top reads came from a partial run, so
the file keeps run 21's 250.5 mW. The tile's own partial sign-off matched every figure of the
file, so the tile is run 21's.

Global route overflow
=====================

The first trials' global routes ended 24 tracks over the adjusted capacity after their repair,
27 after the first pass, at the foot of the sequencer fence's arm in row 0's centre channel
(run 18: 14 and 2). The overflow is on M3 among the pins of 384 cells, 161 of them repeaters of
the spine's long nets, in 14 by 19 um. Two attempts, judged at the global route:

========================================================= ============ ============
Attempt                                                   First pass   After repair
========================================================= ============ ============
none                                                      27           24
the nets at the spine's repeaters kept to M4-M7           28           41
M3 keeps back 0.20 of its capacity in place of 0.25       15           30
========================================================= ============ ============

The first took 67,000 tracks of demand off M3 but not at the spot, whose crowding comes from
the pins there. The second gives the global router more of M3 at the price of the detailed
router's room, which the settings set after a V6 spacing fault. Neither went in; the item stays
in ``tb/pending``.

Not checked
===========

No trial ran the whole sign-off, its DRC or LVS; run 24 has the DRC of the trial routed from M2,
and run 25 signs off the release.
