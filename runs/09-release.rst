=================================================
Run 09: clean rebuild and sign-off, release bars
=================================================

A clean clone of commit ba71d08 was built and signed off with ``make signoff
SIGNOFF_JOBS="8 --release"``, so both levels ran every check under the release bars. The
commits that followed it up to the release change no input of the build (a test case, the
proofs, documents and records), and the checks they added or mended were run on the same
build after a pull to 5f75c77.

Sign-off
========

Both levels passed::

    SIGNOFF PASS rbf_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS rbf_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The lock check was not applicable in the clone, which has no locked copy beside it; the
project's copies equal the locked limits in the working checkout (``signoff lock``). The main
figures are listed below.

================================ ============== ==============
Figure                           rbf_tile       rbf_top
================================ ============== ==============
setup WNS at SS                  +39.8 ps       +76.2 ps
hold WNS at FF                   +6.9 ps        +4.2 ps
global route setup WNS / TNS, SS +30.0 / 0 ps   +56.7 / 0 ps
global route hold WNS, FF        +2.5 ps        -5.1 ps
global route overflow            0              109 tracks
router violations                0              0
placed cells                     24,262         21,285
synthesized cells                21,368         14,420
static IR drop                   0.42%          0.85% (estimate)
power, TT, workload              16.84 mW       282.69 mW, block (estimate)
mutants, all / control           96.7% / 85.0%  96.7% / 95.0%
================================ ============== ==============

Own checks
==========

The project's checks on the same build read::

    scan flush: PASS: rbf_tile: 2 chains, 8987 flops, 4493 to 4494 cycles, resets at 1 and 0
    scan flush: PASS: rbf_top: 20 chains, 79666 flops, 465 to 4494 cycles, resets at 1 and 0
    reset xcheck: PASS: 3 release phases, 2100 cycles checked, 0 with an unknown output, 0 gates with an unknown enable
    flat timing: PASS: func slow: setup WNS 34.3 TNS 0.0 ps (crossing WNS 168.7 TNS 0.0 ps), insertion 611.1 ps (588.5 from the pin), skew 75.3 ps (SRAM pins est.), port spread 14.7 ps
    flat timing: PASS: func fast: hold WNS 5.3 TNS 0.0 ps (crossing WNS 35.0 TNS 0.0 ps), insertion 381.7 ps (369.2 from the pin), skew 36.3 ps (SRAM pins est.), port spread 15.8 ps
    flat timing: PASS: func typical: setup WNS 169.8 TNS 0.0 ps (crossing WNS 269.4 TNS 0.0 ps), insertion 460.6 ps (444.5 from the pin), skew 49.3 ps (SRAM pins est.), port spread 13.5 ps
    flat timing: PASS: shift slow: setup WNS 671.6 TNS 0.0 ps (crossing WNS 2277.8 TNS 0.0 ps)
    flat timing: PASS: shift fast: hold WNS 5.3 TNS 0.0 ps (crossing WNS 35.0 TNS 0.0 ps)
    vt_mix: PASS SLVT 6.63% of 21368 cells
    vt_mix: PASS SLVT 0.01% of 14420 cells
    check_floorplan: PASS build/tile/3_place.def
    check_floorplan: PASS build/top/3_place.def

In the first pass the bad-input target of the top's floorplan check stopped at one case, whose
edit named a port buffer that this build numbers differently
(``component input3351: 0 matches, not 1``). Commit 6e33060 names a register of the RTL
instead; after the pull all eight bad copies failed the check as they must, and the mutant
proofs gave ``mutant proofs: 5 of 5 as expected`` (both tile survivors proved equal at the
tile's pins, the three variants told apart).

The port-register spread against run 07, by corner, is listed below.

================ =============== ==============
Corner           Run 07          Run 09
================ =============== ==============
SS               46.6 ps         14.7 ps
FF               34.4 ps         15.8 ps
TT               38.4 ps         13.5 ps
================ =============== ==============

Hold across the tile edge at FF went from +1.2 ps (run 07, with the flat check's missing wires)
to +35.0 ps. Clock insertion from the pin is 588.5 ps at SS against the 595 ps limit, set by the
falling-edge SRAM control registers of row 0. The top's hold buffers went from 5,921 to 3,462;
the number on the tile-edge nets alone was not measured again.

Hand-off
========

``make handoff HANDOFF_RUN=09`` and ``make handoff-readback`` ran on the same build after the
pull. Every view read back without an error or unresolved object; the renamed-port copy of the
top's constraints was refused, as it must be. The port slacks of the Liberty views against the
netlists are listed in ``build/handoff-work/readback``, for example::

    readback: rbf_top rbf_top_SS.lib func SS 1 133.56 33.30 168.97 101.16 - -
    readback: rbf_top rbf_top_FF.lib func FF 1 306.12 9.50 330.54 43.85 - -

Not checked
===========

DRC ran on 216 of the top's 1,080 windows and 36 of the tile's 99. The SRAM has an empty GDS
and a typical-only model, so every figure that touches it is an estimate. The global route
ends with 109 tracks of overflow at row 0's centre channel, which the detailed router clears.
