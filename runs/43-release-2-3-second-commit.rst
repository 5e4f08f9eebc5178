===============================================
Run 43: release 2.3's second release commit
===============================================

A clean clone of commit a5a1226, which holds the falling-edge flops' ``scan_en`` branch, the
flow without the capture mode's setup repair behind the clock tree, the element bus kept from
the capture and shift rounds, the hold breakdown's target and the top's recorded figures, was
built and signed off with ``make -j3 signoff SIGNOFF_JOBS="6 --release"`` beside the locked
limits (88 min, exit 2).

Sign-off
========

Both levels passed under the release bars, each with its record within 2% of
``runs/signoff.csv``::

    SIGNOFF PASS rbf_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS rbf_top: 31 passed; not applicable: frozen, antenna, rebuilt

The top's figures equal those of run 42's recording run, figure for figure, and the tile's
those of run 41.

=================================== ====================== ==========================
Figure                              Tile                   Top
=================================== ====================== ==========================
setup at SS, ``func``               +41.0 ps               +55.9 ps
hold at FF                          +6.7 ps                +5.3 ps
setup at SS / hold at FF, capture   \-                     +48.3 ps / +5.3 ps
power at TT on the workload         13.12 mW               258.7 mW (estimate)
static drop, VDD / VSS              0.337% / 0.397%        1.130% / 1.164% (estimate)
die                                 8,995 um²              94,215 um²
=================================== ====================== ==========================

The top's worst setup is now in the capture mode, from ``scan_en`` to a falling-edge launch
flop of ``u_ram_p6_m0``, and its worst hold at FF is on an element bus input (+5.3 ps, +8.7 ps
in run 41). The element bus's setup at SS is +60.7 ps (+58.6 ps in run 41).

Own checks
==========

One own check failed, and every other passed::

    unclassified in routed: scan_en_fall_branch_2 (BUFx12f_ASAP7_75t_L)
    ...
    cell classes: FAIL: 27 unclassified cells

The cell classes of the routed top name every cell by the step that made it, and knew no rule
for the trunk, branch and leaf buffers of the new ``scan_en`` branch. They now count as scan
cells (commit 573e462). The other checks gave the figures below.

=================================== ==========================================================
Check                               Run 43
=================================== ==========================================================
flat timing, SS                     setup +35.6 ps, insertion 589.9 ps from the pin, skew
                                    77.7 ps
flat timing, FF and TT              hold +7.0 ps; port-register spread 12.2, 18.7 and 14.4 ps
                                    at SS, FF and TT
shift mode, flat                    setup +681.1 ps, hold +8.0 ps
capture mode, flat                  setup +33.3 ps, hold +7.0 ps
synchronizers                       8.13e4 years for eight blocks at SS; least core_clk
                                    resolution 694.3 ps, every bit 33.1 ps or more above its need
half-cycle paths with the term, SS  top +53.5 ps fall to rise, +188.3 ps rise to fall; flat
                                    +53.5 and +189.5 ps
hold buffers of the top             1,773 (target at most 1,822); the over case failed as it must
delay cells of the top              1,837, worst setup through one +35.5 ps against 30 ps
Vt mix, routed top                  SLVT 9.61% of 20,040 cells
1.125 GHz grade                     bench 12 of 12 at 0.8888 ns; at 888.8 ps the tile +73.3 /
                                    +7.1 ps, the top +67.0 / +4.1 ps, flat +80.2 / +7.0 ps
=================================== ==========================================================

The top's global route ended its first pass and its repair with no gcell edge over capacity,
and the detailed route of both levels ended with no violation.

Hand-off
========

``make handoff HANDOFF_RUN=43`` ran on this build once its layout was complete, and ``make
handoff-readback`` once the top's sign-off had ended. Both passed. The top's netlist reads
+53.6 ps of setup at SS and +4.8 ps of hold at FF in ``func`` against sign-off's +55.9 and
+5.3 ps, and +33.8 and +4.8 ps in the capture mode against +48.3 and +5.3 ps (estimates, with
the SRAM's typical-only view). The cause of the 14.6 ps in the capture mode was not traced.

CI
==

``.ci/run`` passed on a clean clone of a5a1226 with an empty HOME in 18 min 27 s, beside the
release run.
