=============================================
Run 34: trial tops on release 2.2's outline
=============================================

Trial tops were laid out from the top's synthesis on release 2.1's routed tile (run 33's build),
each with the floorplan widths of the specification, section 9.2, or a variant of them. The
RTL, the tile and the constraints are release 2.1's. Slacks are the flow's after the repair on
extracted wires unless marked as sign-off's. Hold buffers and repeaters are counted by
``flow/top/regions.tcl`` on the routed database, which also gives the cells in each floorplan
region.

Outlines
========

The trials are listed below against release 2.1's top. T2a to T2d share one outline and differ
in the flow faults that each one found and the next one fixed.

======== ======== ======= ======= ======================== ============ ============== ======= =========
Build    Strip    Centre  Row     Die (um)                 Overflow     Setup SS /     Hold    Repeaters
         (um)     (um)    channel                          first /      hold FF (ps)   buffers
                          (um)                             after repair
======== ======== ======= ======= ======================== ============ ============== ======= =========
run 33   13.5     6.4     10.8    266.112 x 390.960        25 / 14      +40.6 / +7.8   1,794   2,572
                                  (104,039 um²)                         (sign-off)
T1       10.8     6.2     4.32    260.496 x 371.520        27 / 54      -97.0 / +9.0   1,857   2,736
                                  (96,780 um²)
T2a      12.15    6.1     4.32    263.088 x 371.520        6 / 18       -100.2 / +9.0  \-      \-
                                  (97,743 um²)
T2b      12.15    6.1     4.32    the same                 3 / 2        -57.0 / +9.0   \-      \-
T2c      12.15    6.1     4.32    the same                 3 / 2        +53.2 / +7.5   \-      \-
                                                                        (sign-off)
T2d      12.15    6.1     4.32    the same                 4 / 9        +54.8 / +6.5   1,722   2,500
                                                                        (sign-off)
T3       11.718   6.9     4.32    263.088 x 371.520        4 / 17       +42.7 / +9.0   1,761   2,570
======== ======== ======= ======= ======================== ============ ============== ======= =========

The insertion at SS on the flow's extracted wires was 574.8 ps on T2d and 572.2 ps on T3,
against 572.9 ps on run 33's build, and the skew 66.0 and 63.5 ps against 44.1 ps. The earliest
top registers of T2d are feeder registers of row 3 at 508.8 ps, 20 ps earlier than run 33's,
while the tile pins stand at 390.7 ps (396.2 ps before). The flow's static drop at TT on T2d is
1.28% on VDD and 1.23% on VSS, against 1.29% and 1.33% on run 33's build, with the bump sites
derived again for the new outline.

T2d is the outline of release 2.2's flow (commit 210d17e). Its region report is listed below.

================ ========= ========== ======= ====== ========= ===== =====
Region           Free area Cells      Density Flops  Repeaters Hold  Spare
                 (um²)     (um²)                               cells cells
================ ========= ========== ======= ====== ========= ===== =====
row channels     2,743.4   51.5       0.019   100    73        5     0
strip, west      4,461.5   1,614.9    0.362   3,144  582       241   92
SRAM column, W   822.6     210.0      0.255   327    250       400   61
centre channel   2,228.2   562.2      0.252   776    780       456   122
SRAM column, E   822.6     187.0      0.227   280    183       396   47
strip, east      4,461.5   1,618.9    0.363   3,147  632       224   92
================ ========= ========== ======= ====== ========= ===== =====

Faults found on the way
=======================

* **T1, T2a: the bus registers' clock.** The trunk's runs between rows are 6.48 um shorter,
  and the bus register roots took whole delay stages of 14.8 ps and stopped short of their aim.
  The sample bus registers stood at 557.5 ps at SS (566.0 ps on run 33), 4 ps earlier at FF.
  The hold repair then gave the sample outputs two delay cells of the SRAM flavour, 314 ps at
  SS, and ``smp_tag[0]`` missed setup by 100.2 ps against the 445 ps budget. The root is now
  sized after its whole stages (``flow/top/cts.tcl``), and the registers stood at 562.2 ps on
  T2d.
* **T2b: the shift round on extracted wires.** The func round ended with hold at +6.4 ps,
  short of its 9 ps aim, where more delay would have cost setup. The shift round, which does not
  see func's setup, aimed at the full 9 ps on the same element-input paths and turned 49 input
  buffers into delay cells. The element bus then missed setup by 57.0 ps:

  ::

      439.3 1008.0 v input external delay
      112.0 1124.9 v input2453/Y (HB3xp67_ASAP7_75t_SRAM)
      119.3 1244.2 v hold4328/Y (HB3xp67_ASAP7_75t_SRAM)
      116.1 1360.4 v hold4329/Y (HB3xp67_ASAP7_75t_SRAM)
            -57.0   slack (VIOLATED)

  The shift round now aims no higher than the func round reached (``flow/top/eco.tcl``).
* **T2c: two electrical faults at sign-off.** ``clkbuf_leaf_3_cmd_clk`` drove 33 loads against
  the fanout limit of 32, because a synchronizer stage had been moved onto its leaf. The
  stage's old leaf now takes one of the full leaf's other registers in exchange
  (``flow/top/synchronizers.tcl``). The repair behind the tree had also removed the buffer on
  ``cmd_rst_n``, which sign-off's ``port_buffers`` item wants, so the buffers of both reset
  ports are now kept from the repairs (``flow/top/cts.tcl``).

T2d's sign-off of ``timing`` and ``electrical`` passed, with setup +54.8 ps and hold +6.5 ps.
Its ``placement``, ``size``, ``structure``, ``crossings``, ``grid``, ``macros`` and
``routing`` passed, and its die of 97,742 um² met the goal. Power, IR drop and the bench goal
could not run without a tile sign-off in the same build, and DRC was not run on the trials.

The overflow
============

The global route's overflow stays in row 0's centre channel, at y 38.2 to 41.0 um and x 128.8
to 133.4 um, the north end of the sequencer fence's arm, as vertical congestion. On T2d it is
4 tracks after the first pass and 9 after the repair, against 25 and 14 on run 33's build. T3
moved 0.432 um from each strip into the centre channel, which widened the channel at the
overflow's place by 0.86 um, and gave 4 and 17 tracks. The wider channel took more repair
cells into it and did not remove the cause, so T3's widths were not kept, and
``top-route-overflow`` stays listed with its three attempts. The detailed route of every trial
ended with no violation.

Not checked
===========

No trial was signed off in full, and none ran DRC, power or IR drop at sign-off. T1's, T2a's
and T2b's setup misses were not signed off, because each had a known flow fault.
