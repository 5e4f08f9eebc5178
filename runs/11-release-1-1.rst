==============================================
Run 11: release 1.1, CRC ECO and sign-off
==============================================

A clean clone of commit ced40be, with the locked limits beside it, was built and signed off
with ``make -j3 signoff SIGNOFF_JOBS="6 --release"``. The build rebuilt release 1.0's tile and
top, applied the release 1.1 patch to a copy of the sources, resynthesized the top from it and
ran the ECO on the routed top. The tile's sign-off and the ECO'd top's passed. Release 1.0's
top sign-off ran beside the ECO's and was killed by the kernel for memory (two top sign-offs
with their DRC processes went over 47 GB). The same build was then resumed with ``make
signoff-top -o signoff-tile`` and the own checks of ``make signoff``, and commit cd16942 makes
the two top sign-offs run one after the other. Later commits change only documents, records
and that order.

The ECO
=======

The ECO stage (``flow/eco/crc_xor.tcl``) reads the released top database and finds the
comparator inputs of the inverted CRC bits from the registers' names. It printed::

    eco: bit 0: _17537_ (AO221x1_ASAP7_75t_L) pins A2 and B1 swap nets _10949_ and _03096_
    eco: bit 2: _17538_ (XOR2x2_ASAP7_75t_L) drives the comparator through eco_crc_invert_2 at (144.396, 300.240), in place of FILLER_1104_2634, FILLER_1104_2636
    eco: bit 4: _17539_ (XOR2x2_ASAP7_75t_L) drives the comparator through eco_crc_invert_4 at (144.180, 300.240), in place of FILLER_1104_2630, FILLER_1104_2632
    eco: bit 6: _17536_ (XOR2x2_ASAP7_75t_L) drives the comparator through eco_crc_invert_6 at (143.100, 300.240), in place of FILLER_1104_2610, FILLER_1104_2612
    eco: 3 cells added, 1 cells with swapped pins, 6 fillers removed, 8 nets rerouted

The XORs of bits 2, 4 and 6 also feed the CRC register's next state, so they could not be
swapped for XNORs; the inverters go in front of the comparator's loads alone (design review,
ER-3). The router finished with 0 violations and the wiring check with 0 faults. The same lines
came from the working build, so the rebuild of release 1.0 gave the same database.

Bench of the patched copy
=========================

All twelve runs pass on the patched copy. Its CRC error cases are the last phase of
``+test=commands``, whose first 4,800 samples are those of release 1.0's run. On scratch
copies, not committed, the phase failed as it should. With release 1.0's receiver every run
fails, since every packet now carries the new CRC::

    BENCH FAIL: data ffd0, expected 0000 at segment 0 sample 0 (block 0 of the segment, tile 0, beam 0) (test commands, core cycle 8253, time 7335.266 ns)

With a receiver that accepts both CRCs the other eleven runs pass and ``commands`` fails at the
first line after the plain-CRC writes::

    BENCH FAIL: data ffe1, expected ffe9 at segment 0 sample 5696 (block 89 of the segment, tile 0, beam 0) (test commands, core cycle 6333, time 5628.770 ns)

Sign-off
========

All three configurations passed under the release bars, the lock check run at each::

    SIGNOFF PASS rbf_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS rbf_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS rbf_top: 31 passed; not applicable: frozen, antenna, rebuilt

Release 1.0's top gave the figures of run 09, and its faults check planted both faults
(``PASS faults 2 of 2``). The mutant checks of both tops passed their bars and still list the
two survivors of runs 07 and 09: the memory read enable stuck at 1, which the bench catches
only through the memory model's assertion that mutant runs leave out, and the reset left out
of an armed-bank gate (run 10).

The ECO's frozen check kept pins, pin order, outline, clock tree and placement against the
released top's DEF, and its targets, set from the change's gate count before the run, were
met:

=============== ====== ======
Figure          Target Result
=============== ====== ======
cells_added     4      3
cells_moved     0      0
cells_removed   \-     0
cells_resized   \-     0
nets_rerouted   8      8
=============== ====== ======

Equivalence of the ECO'd netlist with the patched RTL's netlist and with the patched RTL
passed, as did gate simulation of all twelve runs, mutants (96.7% and 95.0%) and coverage of
the patched copy. Setup and hold of the top before (release 1.0's top) and after the ECO are
listed below. The paths through the changed cells are ``cmd_clk`` paths, with 3,159 ps of setup
at SS and 50.0 ps of hold at FF in the ECO stage's own timing.

========================== =========== ===========
Slack, ps                  Before      After
========================== =========== ===========
func setup, SS             +76.2       +76.2
func hold, FF              +4.2        +4.2
func hold, SS              +19.9       +19.9
shift setup, SS            +667.6      +667.6
shift hold, FF             +4.2        +4.2
========================== =========== ===========

Placed cells went from 21,285 to 21,288, static drop stayed at 0.85% (estimate) and power at
282.7 mW (estimate).

Own checks
==========

Every own check passed on the same build. On the ECO'd top: the scan flush of 20 chains, the
four-state reset check (796 samples), flat timing at all five mode and corner runs, and both
floorplan checks with their eight bad inputs. On release 1.0's levels: the same checks, the Vt
mix (SLVT 6.63% and 0.01%) and the mutant proofs (5 of 5, the longest 63.9 s of 600). The
lines below are from the ECO'd top::

    scan flush: PASS: rbf_top: 20 chains, 79666 flops, 465 to 4494 cycles, resets at 1 and 0
    reset xcheck: PASS: 3 release phases, 2100 cycles checked, 0 with an unknown output, 0 gates with an unknown enable, 796 samples
    flat timing: PASS: func slow: setup WNS 34.3 TNS 0.0 ps (crossing WNS 168.7 TNS 0.0 ps), insertion 611.1 ps (588.5 from the pin), skew 75.3 ps (SRAM pins est.), port spread 14.7 ps
    flat timing: PASS: func fast: hold WNS 5.3 TNS 0.0 ps (crossing WNS 35.0 TNS 0.0 ps), insertion 381.7 ps (369.2 from the pin), skew 36.3 ps (SRAM pins est.), port spread 15.8 ps
    check_floorplan: PASS build/eco/top/final/rbf_top.def

``make handoff HANDOFF_RUN=11`` collected the release 1.1 views from this build, and ``make
handoff-readback`` read them back and passed.
