=====================================================
Run 20: release run with the 6 ps hold margin, failed
=====================================================

A clean clone of commit c3ee1c0, with the locked limits beside it, ran ``make -j3 signoff
SIGNOFF_JOBS="6 --release"`` (57 min to the failure). That commit raised the top's repair
hold margin from 5 to 6 ps, so that the top's hold at FF would stay above release 1.2's
+4.1 ps with the spares (run 18). The tile passed sign-off under the release bars, and the
base top passed every check but its DRC::

    SIGNOFF PASS rbf_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    FAIL  drc          3 of 4 items passed, 2534 s
            fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along the
            direction perpendicular to the M1 length' at (118.45, 294.71) in rbf_top; stock
            blocks have none
    SIGNOFF FAIL rbf_top (not signed off): 30 passed; failed: drc; not applicable: frozen, antenna, rebuilt

The spot lies in the command FIFO's and receiver's cluster of hold buffers in the west feeder
strip below row 3, where the 6 ps margin added buffers (``hold4653``, an HB3xp67, and the
inverter ``_21300_`` stand on it). The same build's slack check had read +4.70 ps. The
cause inside the cluster was not traced, because a second release run had to start within
the session.

The margin went back to 5 ps (commit d4e19ff), the build of runs 18 and 19, which passed every
check with DRC included. The top's hold at FF stays +3.97 ps, 0.13 ps under release 1.2's,
and is listed open in ``tb/pending``. Run 21 is the release run of that build.
