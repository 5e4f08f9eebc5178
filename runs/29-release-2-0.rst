================================
Run 29: release 2.0, clean build
================================

A clean clone of commit 7b48dcd, with the locked limits of the 1.2 GHz grade beside it, ran
``make -j3 signoff SIGNOFF_JOBS="6 --release"``. The run rebuilt both levels from the RTL at
833.3 ps, signed off the tile and then the top, and ran every own check on the same build, the
1.125 GHz grade's among them. It took 67 min (4,027 s) and ended with exit code 0. ``make
handoff HANDOFF_RUN=29`` and ``make handoff-readback`` ran on the same build and passed; the
whole run took 74 min (4,449 s).

Sign-off
========

The verdicts under the release bars::

    SIGNOFF PASS rbf_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS rbf_top: 31 passed; not applicable: frozen, antenna, rebuilt

The lock check ran and passed at both levels, and the record check compared the figures with
run 28's in ``runs/signoff.csv`` (16 of 16 at the tile, 18 of 18 at the top). Every figure of
both reports equals run 28's, except the tile's mutant scores, which the release bars draw over
more mutants (96.7% of all and 85% of control mutants killed, against 100% and 90%). The
tile's four survivors are those of earlier releases: the two of ``rd_en``, which the tile's own
bench catches (``make tile-reset``), and the output slot's bank flag and the halfband's held
gate, which the mutant proofs show equal at the tile's pins. The top's two survivors are those
of run 28. The top's DRC ran on 216 of its 1,080 windows and the tile's on 36 of 99, and found
nothing in the judged rules.

================================== ============== ============== ==============
Figure                             Tile           Top            Top, run 25
================================== ============== ============== ==============
period (ps)                        833.3          833.3          888.8
setup at SS / hold at FF (ps)      +41.7 / +6.0   +56.7 / +7.9   +66.2 / +8.0
power at TT, workload (mW)         14.00          267.78 (est.)  249.79 (est.)
IR drop                            0.37%          0.88% (est.)   0.84% (est.)
placed cells                       25,556         20,061         20,144
cell area (um²)                    5,177.3        4,090.4        4,110.5
wire length (um)                   116,155        274,439        275,538
================================== ============== ============== ==============

Own checks
==========

Every own check passed on the same build, with the figures of run 28: the scan flush through
all 20 chains (79,730 flops), the reset X-check (796 samples, none unknown) and its armed-bank
gate mutant failing in all 2,100 checked cycles, flat timing in both modes at SS, FF and TT
(setup +37.1 ps, hold +6.0 ps, insertion 580.9 ps from the pin, skew 68.4 ps, port spread
11.6, 15.4 and 11.5 ps), the Vt mix (SLVT 8.04% and 0.02% of the synthesized tile and top,
14.65% and 15.04% of the routed ones) with its bad copy refused, the floorplan and spare checks
of both levels with every bad copy failing, the mutant proofs (5 of 5), the gate-reset proof of
both levels (136 gates of the tile proved open) and its bad copies (8 and 5 gates, exactly the
broken ones), the cell classes, the hold breakdown (1,622 hold buffers) with its bad copy
refused, and the setup through the top's 1,729 delay cells (worst +49.4 ps against 30 ps) with
both bad copies refused.

The 1.125 GHz grade on the same build:

============================== ===================================================
Check                          Result
============================== ===================================================
testbench at 0.8888 ns         12 of 12 runs pass; its 37 vector files equal
                               release 1.4's; the copy with one 833.3 ps file is
                               refused
scenario cases                 12 scenarios keep their cases at 0.8333, 0.8611
                               and 0.8888 ns; both bad copies refused
tile at 888.8 ps               setup +89.3 ps at SS, hold +6.1 ps at FF, met
top at 888.8 ps                setup +80.7 ps at SS, hold +9.0 ps at FF, met
both levels flat at 888.8 ps   setup +89.2 ps at SS, hold +6.0 ps at FF, met
bad report copies              four refused
============================== ===================================================

Hand-off
========

``make handoff HANDOFF_RUN=29`` wrote release 2.0's views of both levels, and ``make
handoff-readback`` read them back. The spare lists show every spare free: the tile's 12 groups
of 240 cells with 36 tie cells, and the top's 18 groups of 360 cells with 54. The written
constraints of the timing views hold the neighbours' offset at 73.12, 33.47 and 46.57 ps at SS,
FF and TT, against sign-off's 72.2, 31.3 and 44.9 ps, and the SS view reads the top's input
ports at +62.6 ps at SS against sign-off's +63.7 ps on the element bus.

Not checked
===========

The equivalence of the tile rests 80 of its 27,020 compare points on 20,000 random cycles, as
sign-off notes. The DRC samples windows of each level. Figures that touch the SRAM rest on its
typical-only model and are estimates.
