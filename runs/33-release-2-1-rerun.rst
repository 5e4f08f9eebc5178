=================================================
Run 33: release 2.1, clean build of the release
=================================================

A clean clone of commit 8192607, the release commit with the two fixed scripts of the grade's
summary, ran ``make -j3 signoff SIGNOFF_JOBS="6 --release"`` with the locked limits beside it.
It took 78 min (4683 s) and ended with exit code 0. ``make handoff HANDOFF_RUN=33`` and
``make handoff-readback`` ran on the same build and passed; the whole run took 85 min
(5124 s).

The verdicts under the release bars::

    SIGNOFF PASS rbf_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS rbf_top: 31 passed; not applicable: frozen, antenna, rebuilt

Every figure of both sign-off reports, of the own checks and of the 1.125 GHz grade equals run
32's, which the flow rebuilt cell for cell. Every own check passed, the three grade checks
that stopped in run 32 among them (tile +80.2 / +7.0 ps, top +58.8 / +9.0 ps, flat +67.1 /
+7.0 ps at 888.8 ps), and the synchronizers' check with its five bad inputs, the one whose fit
has a case that does not hold included. The hand-off has every spare free.
