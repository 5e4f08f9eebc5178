================================
Run 21: release 1.3, clean build
================================

A clean clone of commit ceaf619, with the locked limits beside it, ran ``make -j3 signoff
SIGNOFF_JOBS="6 --release"``. The run rebuilt both levels from the RTL with their spare
cells, signed off the tile and the base top, made the ECO on the base top's routed database
and signed it off, and ran every own check on the base and on the ECO'd top. It took
98 min (5,885 s) and ended with exit code 0. ``make handoff HANDOFF_RUN=21`` and ``make
handoff-readback`` ran on the same build.

Sign-off
========

The verdicts under the release bars::

    SIGNOFF PASS rbf_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS rbf_top: 31 passed; not applicable: frozen, antenna, rebuilt
    SIGNOFF PASS rbf_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

The lock check ran and passed at every level. The figures repeat those of runs 18 and 19,
whose build this is, and the record check compared them with ``runs/signoff.csv``.

================================== ============== ============== ==============
Figure                             Tile           Base top       ECO'd top
================================== ============== ============== ==============
setup at SS / hold at FF (ps)      +42.0 / +7.1   +78.8 / +3.97  +78.7 / +3.97
power at TT, workload (mW)         12.72          250.49 (est.)  250.50
IR drop                            0.37%          0.84% (est.)   0.84% (est.)
placed cells                       24,643         22,393         22,393
================================== ============== ============== ==============

The ECO's ``frozen`` figures: 0 cells added, removed, moved or resized, 89 nets routed again (79 that the stage touched and 10 neighbours), against the bounds of 0 and 129; base layers, pins, pin order, outline, M8, M9, V7 and V8 unchanged.

Own checks
==========

Every own check passed on the base and on the ECO'd top: the scan flush through all 20 chains
(79,730 flops), the reset X-check (796 samples, none unknown), the Vt mix (SLVT 6.88% of the
tile's and 0.01% of the top's synthesized cells), the floorplan and spare checks of both levels
with 15 bad top copies and 8 bad tile copies each failing as expected, the mutant proofs (5 of
5), the gate-reset proof of both levels and of the patched copy with its bad copies, and the
patched copy's four-state check failing in all 2,100 cycles on the armed-gate mutant.

============================== =========================== ===========================
Flat timing                    Base top                    ECO'd top
============================== =========================== ===========================
setup at SS                    +37.4 ps                    +37.4 ps
hold at FF                     +5.0 ps                     +5.0 ps
insertion from the pin, SS     576.2 ps                    576.3 ps
skew, SS / FF                  65.2 / 33.2 ps              65.2 / 33.2 ps
port spread, SS / FF / TT      12.0 / 17.5 / 14.5 ps       12.1 / 17.6 / 14.6 ps
============================== =========================== ===========================

Hand-off
========

``make handoff`` wrote the tile's and the ECO'd top's views with their spare lists (the top's
lists 360 spare cells, 32 used, and 54 tie cells), and the read-back passed at every corner
and mode. The top's written neighbours' offset is 76.08, 34.07 and 47.96 ps at SS, FF and TT.
Read back, the top's netlist gives setup +77.5 ps at SS and hold +5.1 ps at FF against sign-off's
+78.7 and +3.97 ps, and the SS view the element bus's setup at +133.1 ps.

Before and after
================

The figures that release 1.3 was to keep, against release 1.2 (run 16):

================================== ================== ==================
Figure                             Run 16             Run 21
================================== ================== ==================
top hold at FF                     +4.1 ps            +3.97 ps (open)
clock insertion from the pin, SS   585.2 ps           576.3 ps
insertion margin                   9.8 ps             18.7 ps
tile power                         12.71 mW           12.72 mW
block power (estimate)             249.53 mW          250.50 mW
top global route overflow          76 tracks          14 tracks
================================== ================== ==================
