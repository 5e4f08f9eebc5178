========================================
Run 36: trial tops on the recovered tile
========================================

The recovered tile of run 35 (103.68 x 86.40 um) was placed under trial tops on release 2.2's
widths (specification, section 9.2), which gives a die of 258.768 x 362.880 um (93,902 um²).
Each trial is the top alone, from synthesis against the tile's views. A trial on release
2.1's tile with the last flow stands beside them for comparison. Slacks are the flow's after
the repair on extracted wires unless marked as sign-off's. Hold buffers are the cells named
by the hold repair in the routed netlist, as ``make hold-breakdown-top`` counts them.

======== ============= ====================== ============ ============== ======= =========
Build    Tile          Sequencer fence        Overflow     Setup SS /     Hold    Repeaters
                                              first /      hold FF (ps)   buffers
                                              after repair
======== ============= ====================== ============ ============== ======= =========
I1       recovered     between the strips,    53 / 42      -74.2 / +5.6   \-      \-
                       with the arm
I2       recovered     across the spine,      19 / 36      +50.6 / +4.8   1,601   2,692
                       with the arm                        (sign-off)
I3       recovered     across the spine,      0 / 0        +56.4 / +7.9   1,877   2,799
                       no arm                              (sign-off)
I4       recovered     as I3, tile outputs    0 / 0        +56.4 / +7.9   1,755   2,799
                       kept from the repair                (sign-off)
P5       release 2.1's as I3                  3 / 1        +40.4 / +9.0   1,762   \-
======== ============= ====================== ============ ============== ======= =========

I4 is the flow of commit cc0e370. Its insertion at SS on the flow's wires is 563.7 ps and its
skew 53.0 ps, and the flow's static drop at TT is 1.15% on VDD and 1.24% on VSS.

Causes and fixes
================

* **The sequencer's fence.** The fence's box under the bottom SRAM pairs is H / 2 - 35.6 um
  high, 7.6 um on the recovered tile against 8.7 um before. Held between the strips, it left
  the sequencer's cells to climb the arm up row 0's centre channel, and the global route there
  overflowed by 53 tracks (I1). The box now spans the spine from tile to tile, and the bottom
  row's strips start above their pairs (I2). With the arm still in place the overflow stood at
  the arm's north end (19 and 36 tracks). The arm was dropped in I3: the box alone holds the
  fence's 146 um² at 43%, and row 0's centre channel is left to the buses that run north. The
  global route then ended its first pass and the repair with no gcell edge over capacity. On
  release 2.1's tile the same flow left 3 and 1 tracks (P5).
* **Synchronizers in a fence of several boxes.** Global placement left the packet FIFO's read
  pointer synchronizer between the command side's boxes, and the stage-beside-stage placement
  then set it outside its fence, which detailed placement's check refused. The stages now go to
  the nearest row that lies wholly inside one of the fence's boxes.
* **The shift round's floor.** A floor of 5 ps on the shift round's hold aim (design review,
  AR-4) made the shift round reopen paths shared with func when func ended at 4.5 ps, and
  the sample bus missed setup by 74.2 ps (I1). The floor was dropped again. Shared paths have
  the same hold slack in both modes, so the shift round at func's level touches only shift's
  own paths.
* **Delay cells on the tiles' outputs.** The recovered tile's output registers stand beside
  their pins, and its views give the outputs a clock-to-output 15 to 20 ps shorter at FF than
  release 2.1's tile. In I3 the repair on extracted wires put a delay cell on 122 nets from the
  tiles' outputs to the merge registers. The flow's own timing before that repair read them
  at +22.2 ps of hold against the aim of 9 ps, with 30.4 ps of clock reconvergence credit:

  ::

       134.4  368.6 v u_tile_2/out_data[12] (rbf_tile)
         1.2  369.9 v g_merge[1].u_merge.west_data_q[12]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
       -30.4  342.6   clock reconvergence pessimism
                22.2   slack (MET)

  The repair keeps those nets as they are routed (I4), and sign-off's hold is unchanged at
  +7.9 ps. The cause inside the repair was not found.

Not checked
===========

The trials ran sign-off's timing and electrical checks, and I3 also its placement, size,
structure, crossings, grid, macros and routing checks, all of which passed. DRC, power and IR
drop at sign-off ran only on the release build.
