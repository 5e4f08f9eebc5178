====================================================
Run 37: clean build of release 2.2's flow, and fixes
====================================================

A clean clone of commit cc0e370 was built and signed off with ``make -j3 signoff
SIGNOFF_JOBS="6 --record"`` (48 min to the end of the top's sign-off), and its own checks were
then run on the same build. It recorded release 2.2's figures in ``runs/signoff.csv``. Three
faults stopped it from being the release. Each is fixed in the flow or the configuration, and
the fixes were tried on trial tops on the same tile before the release run.

Sign-off
========

The tile passed all 27 checks. The top passed 29 and failed ``ir``::

    ERROR ir           0 of 2 items passed, 356 s
            error drop/VDD: power.sources: ['M9', 33.556, 15.6] lies on no wire of VDD

The configuration's bump sites were release 2.1's. ``flow/top/pdn.tcl`` derives them for each
outline and writes them to the bump report, and the configuration holds a copy, which had not
been renewed. It now holds the new sites, and ``make power-sources`` fails a build whose
report differs from that copy (seen to fail on a moved site and on release 2.1's report). With
the new sites the ``ir`` check passed on this build: 0.78% on VDD and 0.71% on VSS at the top,
0.47% and 0.48% at the tile.

Own checks
==========

Every own check passed but two, and the bad inputs of each failed as they must.

* ``check-floorplan-top`` found the outer south spare groups outside the band under the SRAM
  pairs. The narrower centre channel moved the SRAM columns 0.16 um inwards, and legalisation
  among the sequencer's cells moved the groups another 0.5 um out. The two groups of each side
  now stand one above the other at the middle of their SRAM column. Two of the check's bad
  cases followed the old outline and were redrawn for the new one: a tile moved 8.64 um, which
  again both overlaps its neighbour and opens a channel over 12 um, and the clock pin's
  expected offset of 20.012 um.
* ``flat-timing`` read the port-register spread across row 3's tile edges at 20.8, 22.7 and
  21.7 ps at SS, FF and TT, against 20 ps. The top row's hop registers (``u_row_3``) face
  tiles 6 and 7 but had settled 80 um south, by row 2, because the command side's fence now
  holds the gap below row 3's SRAM pairs, and their leaf of the facing tree came 20 ps after
  the rest. They now join that fence. On the trial the spread was 14.9, 17.0 and 15.9 ps.

The other figures of the build are listed below.

=================================== ==========================================================
Check                               Run 37
=================================== ==========================================================
flat timing, SS                     setup +36.2 ps, insertion 584.0 ps from the pin, skew 79.0 ps
flat timing, FF                     hold +7.9 ps
synchronizers                       8.40e4 years for eight blocks, every resolution time at
                                    least 33.6 ps above its need
half-cycle paths with the term, SS  top +64.5 ps (fall to rise), tile +67.1 ps
1.125 GHz grade                     bench 12 of 12; tile, top and flat met at 888.8 ps
mutant proofs, gate reset, reset    passed
mutant, Vt mix, hold breakdown
=================================== ==========================================================

Trials of the fixes
===================

The trial tops below were laid out from the top's synthesis on the same tile. Overflow is
after the first pass and after the repair on the global routes.

============================ ======== ============== ========= ========== ===========
Trial                        Overflow Setup / hold   Hold      Spread SS  Insertion
                                      (ps)           buffers   (ps)       (ps)
============================ ======== ============== ========= ========== ===========
run 37's flow                0 / 0    +56.4 / +7.9   1,755     20.8       584.0
hop registers in the fence   1 / 3    +61.9 / +5.0   1,661     14.9       591.4
as above, command side
across the spine, no arm     \- / 1   +36.2 / +2.0   1,758     \-         \-
                                      (flow)
============================ ======== ============== ========= ========== ===========

Slacks are sign-off's, the third row's the flow's. The second row is the flow of the release
(commit 973e3f7). Its hop registers crowd the command side's fence, and the global route now
ends 3 tracks over at the north end of that fence's arm (``tb/pending``). The third row removed
the arm, as run 36 removed the sequencer's, with a box across the spine above row 3's SRAM
pairs. It left 1 track, but setup missed by 28.8 ps before the repair on extracted wires and
hold ended at +2.0 ps, so it was not taken. The insertion of the second row is 3.6 ps under
its limit of 595 ps. Its latest sink is a falling-edge SRAM control register of row 3, whose
leaf takes 74.9 ps.

A first release run on commit 1dd9f1c was stopped after 22 minutes, at the top's sign-off. CI on
the same commit failed ``check-floorplan-top``: at the flow's own thread count of 5 the first
merge stage's spare group stood in row 0's centre channel (y 88.155 um, against the channel's
end at 88.560 um), where the trials at 6 threads had put it outside. A trial at 5 threads also
read the insertion at 596.0 ps from the pin, over the 595 ps limit, on the leaf of row 3's local
tree whose root had been sized up to its facing tree (design review, AR-3). The group now stands
1.08 um above the channel whenever its stage's cells end in it, and the local roots again take
whole stages only. A trial of that flow at 5 threads gave the figures below, and run 38 repeated
its global route exactly.

=================================== ==========================================================
Figure                              Trial of commit e6a19a2's flow
=================================== ==========================================================
sign-off setup at SS, hold at FF    +56.7 ps, +5.5 ps
flat insertion from the pin at SS   593.4 ps, skew 88.6 ps
port-register spread, SS / FF / TT  15.5 / 17.3 / 15.6 ps
hold buffers, repeaters             1,692, 2,593
global route overflow               1 track after the first pass, 1 after the repair
=================================== ==========================================================
