================================
Run 32: release 2.1, clean build
================================

A clean clone of commit f300ed5, with the locked limits beside it, ran ``make -j3 signoff
SIGNOFF_JOBS="6 --release"``. The run rebuilt both levels from the RTL, signed off the tile and
then the top, and ran every own check on the same build, the new checks of the synchronizers,
the half-cycle paths and the metastability among them. It took 84 min (5,026 s) and ended with exit
code 2, because three own checks of the 1.125 GHz grade stopped on their scripts (below). ``make
handoff HANDOFF_RUN=32`` and ``make handoff-readback`` ran on the same build afterwards.

Sign-off
========

The verdicts under the release bars::

    SIGNOFF PASS rbf_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS rbf_top: 31 passed; not applicable: frozen, antenna, rebuilt

The lock check ran and passed at both levels, and the record check compared the figures with
``runs/signoff.csv`` (the tile's power renewed from run 31). Every figure equals run 31's S3,
which the flow rebuilt cell for cell. The tile's mutant check killed 96.7% of all and 85% of
control mutants and the top's 96.7% and 95%; the survivors are those of release 2.0. The DRC ran
on 36 of the tile's 99 windows and found nothing in the judged rules.

================================== ============== ============== ==============
Figure                             Tile           Top            Release 2.0
                                                                 (tile / top)
================================== ============== ============== ==============
setup at SS / hold at FF (ps)      +40.0 / +6.4   +40.6 / +7.8   +41.7 / +6.0,
                                                                 +56.7 / +7.9
power at TT, workload (mW)         13.72          265.66 (est.)  14.00 / 267.78
IR drop                            0.38%          0.88% (est.)   0.37% / 0.88%
placed cells                       25,121         20,216         25,556 / 20,061
cell area (um²)                    5,111.5        4,138.3        5,177.3 / 4,090.4
wire length (um)                   115,578        273,682        116,155 / 274,439
================================== ============== ============== ==============

The top's setup fell by 16.1 ps, because its worst path is now a half-cycle path with the
duty-cycle term, a scan hop from a falling-edge SRAM launch flop into an SI pin that the ``func``
mode times (run 31).

Own checks
==========

The own checks of release 2.0 passed on the same build: the scan flush through all 20 chains
(79,730 flops), the reset X-check (796 samples, none unknown) and its armed-bank gate mutant, flat
timing in both modes at SS, FF and TT, the Vt mix and its bad copy, the floorplan and spare checks
of both levels with every bad copy failing, the mutant proofs (5 of 5), the gate-reset proof of
both levels and its bad copies, the cell classes, the hold breakdown (1,794 hold buffers) with
its bad copy refused, and the setup through the top's 1,891 delay cells (worst +52.5 ps against
30 ps) with both bad copies refused.

======================================== ==============================================
Flat timing (``make flat-timing``)       Result
======================================== ==============================================
``func`` setup at SS                     +36.8 ps (release 2.0 +37.1)
``func`` hold at FF                      +7.0 ps (+6.0)
``shift`` setup at SS / hold at FF       +704.8 / +7.9 ps
insertion from the pin at SS             575.6 ps (580.9), limit 595 ps
skew at SS / FF / TT                     66.6 / 37.3 / 46.1 ps
port-register spread at SS / FF / TT     19.9 / 17.2 / 17.8 ps, limit 20 ps
latest tile sink by stage                spine 376.2, tile root 138.3, leaf 27.8 ps
SLVT, synthesized / routed               tile 8.01% / 13.81%, top 0.01% / 12.66%
======================================== ==============================================

The port-register spread at SS keeps 0.1 ps of its limit, on tile 5, whose facing spine
registers arrive from 541.0 to 560.9 ps while its own port registers arrive from 547.2 to
552.4 ps. Release 2.0's layout kept 11.6 ps.

The checks of release 2.1:

========================================== ===================================================
Check                                      Result
========================================== ===================================================
``make metastability``                     every case of the three flops holds (run 30's
                                           figures to the last digit)
``make metastability-bad``                 the missing kit, the missing simulator, the
                                           unresolved window, the jittered and the master
                                           points all refused
``make synchronizers``                     PASS: 10 bits, the least resolution time 40.9 ps
                                           above its share, chip MTBF 1.33e5 years
``make synchronizers-bad``                 the buffer, leaf, tau and missing-fit copies
                                           refused
``make half-cycle``                        12 runs pass; the figures equal run 31's table
``make half-cycle-bad``                    the wide term, the missing paths, the tile budget
                                           without the term and the missing SPEF refused
========================================== ===================================================

The synchronizers of the release (``make synchronizers``):

=========================== ========== ========= ======================= ================
Bit                         t_r (ps)   Hold (ps) Cells between           MTBF, one block
=========================== ========== ========= ======================= ================
write pointer, bits 0 to 2  699.5 to   23.0 to   one inverter            3.3e12 to
                            700.3      23.4                              7.1e12 years
FIFO write-side reset       704.7      21.7      one inverter            4.3e12 years
core reset                  711.0      14.4      one inverter            1.1e6 years
read pointer, bits 0 to 2   3,468.0 to 34.2 to   inverter and three      over 1e114 years
                            3,481.0    38.4      delay cells
FIFO read-side reset        3,467.3    39.6      inverter and three      6.5e113 years
                                                 delay cells
command reset               3,495.7    34.1      inverter and three      2.3e83 years
                                                 delay cells
=========================== ========== ========= ======================= ================

Every bit's stages stand 1.51 to 1.57 um apart and share one clock net. The failure rates add
to 3.0e-14 per second in a block and 2.4e-13 in eight, an MTBF of 1.33e5 years against the
target of 1,000. The check of a fit with a case that does not hold came with commit c9e1668,
after this run, and was seen to fail on run 31's S3.

Failed on the way
=================

``make grade-timing-top`` stopped on its summary script, which did not know the line
``inter-clock uncertainty`` that the duty-cycle term puts on the half-cycle paths
(``grade_summary: FAIL build/grade/rbf_top_slow.txt:488: path step not understood``). The top's
grade timing itself had run and met 888.8 ps. Commit 55e8bf2 reads the line as the path's
uncertainty, and the top's grade tables of this build read again with it give +58.8 ps of setup
at SS and +9.0 ps of hold at FF. So ``make signoff`` of f300ed5 ended with a failed own check,
and the release commit is 55e8bf2, whose clean build is run 33.

The 1.125 GHz grade
===================

The bench at 0.8888 ns passed 12 of 12 runs, its vectors equal release 1.4's, and the
grade's cases and their bad copies behaved as before. ``make grade-timing-tile`` passed
(+80.2 / +7.0 ps). ``make grade-timing-top`` and ``make grade-timing-flat`` timed their levels,
but their summary stopped on the line ``inter-clock uncertainty``, and ``make
grade-summary-bad`` stopped because its copy with ``library setup time`` renamed equalled the
tile's report, whose worst paths now end at the read outputs. With the scripts of commits
55e8bf2 and 8192607, this build's tables read as listed below, and the four bad copies are all
refused.

====== ======================= ==================
Level  Setup at SS, 888.8 ps   Hold at FF
====== ======================= ==================
tile   +80.2 ps                +7.0 ps
top    +58.8 ps                +9.0 ps
flat   +67.1 ps                +7.0 ps
====== ======================= ==================

Hand-off
========

``make handoff HANDOFF_RUN=32`` collected the views of both levels from this build, with every
spare free (the tile 240 cells and 36 ties, the top 360 cells and 54 ties), and ``make
handoff-readback`` read them back and passed; the whole run took 92 min (5,521 s). The written
constraints of the ``func`` mode at every corner hold the duty-cycle term as
``set_clock_uncertainty -rise_from`` and ``-fall_from`` between the edges of ``core_clk``, and
those of the shift mode hold none.

Not checked
===========

The release commit's own clean build is run 33. The DRC sampled windows as in earlier releases.
