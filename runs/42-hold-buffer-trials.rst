=============================================
Run 42: the top's hold buffers under target
=============================================

Release 2.3's first release run (run 41) held 1,847 hold buffers at the top against the target
of at most 1,822. Run 40's trials had traced the rise to the capture mode's setup repair behind
the clock tree, and three attempts at that repair had missed. This run looked at why the repair
had so much to do, and built the top alone five times on run 41's tile and synthesis. Slacks are
the flow's after the repair on extracted wires.

The capture mode's misses
=========================

In the capture mode ``scan_en`` has a third of the 5.0 ns cycle outside, and reaches the 592
falling-edge SRAM launch flops with the rest of the half cycle. The placement's electrical
repair had built one tree for all 7,848 pins of the net, up to 11 levels deep at placement, and
behind the clock tree the capture repair found 304 ends short, all of them SE pins of those
flops, the worst by 337.8 ps at ``u_ram_p6_m0.write_address_q[5]``. It resized 1,957 cells for
them, 650 up, 506 down and 801 to another threshold voltage.

The repair sizes every cell together, so a few hundred short ends moved cells all over the top.
The falling-edge flops now take a branch of ``scan_en`` of their own from the port buffer, of a
trunk, four branch buffers and 32 leaf buffers, each leaf driving one cluster of at most 20
pins inside one fenced strip (commit 527c0e0, ``flow/top/scan_enable.tcl``).

Trials
======

Each trial is the top alone, built with ``make top`` from the commit's flow on run 41's tile
and synthesis.

===== ================================================= ========= ============== ==========
Trial Change                                            Hold      func setup /   capture
                                                        buffers   hold (ps)      setup (ps)
===== ================================================= ========= ============== ==========
B     none (run 41's flow, f964bd5)                     1,847     +30.6 / +7.2   +80.0
S1    the falling-edge flops' own ``scan_en`` branch    1,885     +38.2 / +6.6   +152.0
S2    S1, and no capture setup repair behind the tree   1,774     -26.7 / +4.0   +35.8
      or on the global routes
S3    S2, and the hold repair on extracted wires kept   1,774     -26.7 / +4.0   +35.8
      from setup below 5 ps
S4    S2, and the element bus kept from the capture     1,773     +40.4 / +3.9   +35.8
      and shift rounds on extracted wires
===== ================================================= ========= ============== ==========

With the branch (S1), the capture repair behind the tree found 8 ends short of its 15 ps margin
where it had found 304, and none missed on the global routes. It still resized 1,660 cells for
those 8 ends, and the count rose to 1,885; the hold buffers of B and S1 differ mostly on core_clk
scan hops between leaves (257 against 287) and on core_clk paths between registers (287 against
321). S1's global route also ended its repair with 4 gcell edges one track over capacity. S2
drops the capture setup repair from both stages, which the branch makes unneeded, and the count
fell to 1,774 with no gcell edge over capacity.

S2's func setup fell from +40.4 ps before the repair on extracted wires to -26.7 ps after it,
on the element bus::

    Startpoint: elem_data[16] (input port clocked by core_clk)
         1    0.6   35.6  103.7 1104.4 v input2735/Y (HB3xp67_ASAP7_75t_SRAM)
         1    0.9   40.9  116.6 1221.0 v hold4400/Y (HB3xp67_ASAP7_75t_SRAM)
         1    0.6   34.7  113.6 1334.6 v hold5141/Y (HB3xp67_ASAP7_75t_SRAM)
                                 -26.7   slack (VIOLATED)

The bit's port buffer had been a BUFx2 with 16.4 ps of hold to spare at FF, and was a delay cell
after the capture and shift rounds, which do not see func's setup. Keeping the hold repair's
insertions from setup below 5 ps (S3) changed nothing, since func's round had not made the
change. S4 keeps the element bus, from each pin to its input register, from the capture and
shift rounds (commit b7dc0c1, 216 nets and 148 cells), and ends at func setup +40.4 ps, capture
+35.8 ps, hold +3.9 ps and 1,773 hold buffers.

The delay cells that each stage inserted are listed below. A few of those inserted behind the
tree or on the global routes were removed again by later repairs, so the stages of S2 and S4 add
up to 5 more than the final count.

=============================== ===== ===== ===== =====
Delay cells inserted            B     S1    S2    S4
=============================== ===== ===== ===== =====
at cmd_clk flop outputs         176   176   176   176
hold repair behind the tree     524   544   526   526
hold repair on global routes    773   785   753   753
repair on extracted wires       374   380   324   323
=============================== ===== ===== ===== =====

The remaining hold buffers lie mostly on cmd_clk, whose 100 ps of hold uncertainty asks for
about two delay cells on each of the 464 scan hops of its chain.

Recorded figures
================

The top of S4's flow (the build of commit b7dc0c1's flow, with run 41's tile) was signed off
with ``signoff run --record`` in every check but DRC, LVS, coverage, mutants, gate simulation
and faults, which the layout change does not reach or which the release run repeats (24
passed). It gave setup +48.3 ps at SS, hold +5.3 ps at FF and 258.7 mW for the block (estimate),
and ``runs/signoff.csv`` took the top's figures (commit a5a1226). The tile's figures are run
41's, since its flow and RTL did not change.

The hold breakdown now holds the routed top to the target of 1,822 (commit 72d8056): run 41's
netlist fails it with 1,847, and S4's passes with 1,773. ``make hold-breakdown-over``, with the
target one below the count, must fail.
