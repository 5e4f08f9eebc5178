=================================
Run 38: release 2.2's release run
=================================

A clean clone of the release commit e6a19a2, with the locked limits beside it, was built and
signed off with ``make -j3 signoff SIGNOFF_JOBS="6 --release"`` (76 min, exit 0), and
``make handoff HANDOFF_RUN=38`` and ``make handoff-readback`` ran on the same build.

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
setup at SS, ``func``               +42.8 ps               +56.7 ps
hold at FF                          +7.1 ps                +5.5 ps
power at TT on the workload         12.62 mW               254.9 mW (estimate)
static IR drop, VDD / VSS           0.47% / 0.48%          0.78% / 0.71% (estimate)
die                                 8,958 um²              93,902 um²
=================================== ====================== ==========================

Own checks
==========

Every own check passed on the same build, each with its bad inputs refused. Their figures are listed below.

=================================== ==========================================================
Check                               Run 38
=================================== ==========================================================
flat timing, SS                     setup +36.2 ps, insertion 593.4 ps from the pin,
                                    skew 88.6 ps
flat timing, FF and TT              hold +7.9 ps; port-register spread 15.5, 17.3 and 15.6 ps at SS,
                                    FF and TT
shift mode, flat                    setup +679.0 ps, hold +8.0 ps
synchronizers                       7.73e4 years for eight blocks at SS; least core_clk resolution 693.7 ps, every bit 32.3 ps or more above its need
half-cycle paths with the term, SS  top and flat +59.5 ps fall to rise, +193.7 ps rise to fall
hold buffers of the top             1,692 (limit 1,822)
1.125 GHz grade                     bench 12 of 12 at 0.8888 ns; tile, top and flat met at 888.8 ps (flat
                                    setup +86.1 ps, hold +7.9 ps)
=================================== ==========================================================

The top's global route ended 1 track over after its first pass and 1 after the repair, at the
north end of the command side fence's arm (``tb/pending``), and the detailed route of both
levels ended with no violation.

Hand-off
========

``make handoff HANDOFF_RUN=38`` ran on this build once its layout was complete, beside the
sign-off, and ``make handoff-readback`` once the top's sign-off had ended. Both passed. The read-back times every view at its corner, and the
top's netlist reads +62.5 ps of setup at SS and +6.9 ps of hold at FF against sign-off's +56.7
and +5.5 ps (estimates, with the SRAM's typical-only view).
