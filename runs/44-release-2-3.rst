=============================================
Run 44: release 2.3's release run, signed off
=============================================

A clean clone of the release commit 573e462, with the locked limits beside it, was built and
signed off with ``make -j3 signoff SIGNOFF_JOBS="6 --release"`` (95 min, exit 0), and ``make
handoff HANDOFF_RUN=44`` and ``make handoff-readback`` ran on the same build.

Sign-off
========

Both levels passed under the release bars, each with its record within 2% of
``runs/signoff.csv``::

    SIGNOFF PASS rbf_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS rbf_top: 31 passed; not applicable: frozen, antenna, rebuilt

The commit differs from run 43's only in the cell classes' rules, so the layout and every figure
of sign-off equal run 43's: the tile +41.0 ps at SS and +6.7 ps at FF, the top +55.9 ps and
+5.3 ps in ``func`` and +48.3 ps and +5.3 ps in the capture mode, 258.7 mW for the block and a
static drop of 1.130% and 1.164% at the top (estimates), and the top's layout picture is the
same file.

Own checks
==========

Every own check passed on the same build, each with its bad inputs refused. The cell classes of
the routed top now count the ``scan_en`` branch's 27 buffers as scan cells::

    cell classes: PASS: 0 unclassified cells
    hold breakdown: PASS: 1773 hold buffers (target at most 1822), 0 with no clock traced
    hold breakdown: FAIL: 1773 hold buffers (target at most 1772), 0 with no clock traced

The second breakdown line is the over case, which must fail. Every other own check gave the
figures of run 43, line for line: flat setup +35.6 ps at SS with 589.9 ps of insertion from the
pin and 77.7 ps of skew, flat hold +7.0 ps at FF, the port-register spread 12.2, 18.7 and
14.4 ps, the synchronizers 8.13e4 years, the half-cycle paths +53.5 ps fall to rise at the top,
1,837 delay cells with +35.5 ps of setup or more, and the 1.125 GHz grade met (flat +80.2 ps
and +7.0 ps).

Hand-off
========

``make handoff HANDOFF_RUN=44`` ran once the layout was complete, and ``make handoff-readback``
once the top's sign-off had ended. Both passed, with the read-back figures of run 43.

CI
==

``.ci/run`` passed on a clean clone of 573e462 with an empty HOME in 18 min 16 s, beside the
release run.
