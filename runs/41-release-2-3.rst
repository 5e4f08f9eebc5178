=================================
Run 41: release 2.3's release run
=================================

A clean clone of the release commit 83a541d, with the locked limits beside it, was built and
signed off with ``make -j3 signoff SIGNOFF_JOBS="6 --release"`` (74 min, exit 0), and
``make handoff HANDOFF_RUN=41`` and ``make handoff-readback`` ran on the same build.

Sign-off
========

Both levels passed under the release bars, each with its record within 2% of
``runs/signoff.csv``::

    SIGNOFF PASS rbf_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS rbf_top: 31 passed; not applicable: frozen, antenna, rebuilt

The figures of both levels are listed below.

=================================== ====================== ==========================
Figure                              Tile                   Top
=================================== ====================== ==========================
setup at SS, ``func``               +41.0 ps               +55.3 ps
hold at FF                          +6.7 ps                +5.7 ps
setup at SS / hold at FF, capture   \-                     +86.4 ps / +5.7 ps
power at TT on the workload         13.12 mW               258.9 mW (estimate)
static drop, VDD / VSS              0.337% / 0.397%        1.131% / 1.148% (estimate)
die                                 8,995 um²              94,215 um²
=================================== ====================== ==========================

The top's worst static drop lies at the north end of the spine, at ``u_ram_p7_m1`` (137.0,
335.4 um) on VDD, and at its south end, at a clock buffer (129.0, 11.3 um) on VSS, where the
spine's column of bumps carries the other net.

Own checks
==========

Every own check passed on the same build, each with its bad inputs refused. The top's hold
buffers miss their target, which no own check bounds, so the release is not signed off. The
figures are listed below.

=================================== ==========================================================
Check                               Run 41
=================================== ==========================================================
flat timing, SS                     setup +35.6 ps, insertion 587.9 ps from the pin, skew
                                    76.1 ps
flat timing, FF and TT              hold +7.0 ps; port-register spread 11.8, 17.8 and 13.3 ps
                                    at SS, FF and TT
shift mode, flat                    setup +681.5 ps, hold +8.0 ps
capture mode, flat                  setup +78.2 ps, hold +7.0 ps
synchronizers                       8.24e4 years for eight blocks at SS; least core_clk
                                    resolution 694.0 ps, every bit 33.3 ps or more above its need
half-cycle paths with the term, SS  top and flat +57.9 ps fall to rise, +195.0 ps rise to fall
line-hold case                      2,560 samples at each of 0.8333 and 0.8888 ns
hold buffers of the top             1,847 (target 1,822, ``tb/pending``)
1.125 GHz grade                     bench 12 of 12 at 0.8888 ns; tile, top and flat met at
                                    888.8 ps (flat setup +84.5 ps, hold +7.0 ps)
=================================== ==========================================================

The top's global route ended its first pass and its repair with no gcell edge over capacity,
and the detailed route of both levels ended with no violation. The row of release 2.2's
overflow has left ``tb/pending``.

Hand-off
========

``make handoff HANDOFF_RUN=41`` ran on this build once its layout was complete, beside the
sign-off, and ``make handoff-readback`` once the top's sign-off had ended. Both passed. The
hand-off now writes and reads back the capture mode's constraints. The top's netlist reads
+55.9 ps of setup at SS and +8.1 ps of hold at FF against sign-off's +55.3 and +5.7 ps, and in
the capture mode +77.7 and +8.1 ps (estimates, with the SRAM's typical-only view).

CI
==

``.ci/run`` passed on a clean clone of 83a541d with an empty HOME in 15 min 25 s, beside the
release run.
