===================================
Run 16: release 1.2, clean sign-off
===================================

A clean clone of commit 71516a5, with the locked limits beside it, was built and signed off
with ``make -j3 signoff SIGNOFF_JOBS="6 --release"``. The build took 62 min 41 s from
synthesis of both levels to the last own check, and ended with exit 0. ``make handoff
HANDOFF_RUN=16`` and ``make handoff-readback`` then passed on the same build. Its tile and top
databases are the same as those of the working build of f9042b1 (runs 14 and 15 after the
fix), and every sign-off figure but the mutant draw and the simulation time came out equal.

Sign-off
========

Both levels passed under the release bars, the lock check run at each::

    SIGNOFF PASS rbf_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS rbf_top: 31 passed; not applicable: frozen, antenna, rebuilt

The top's faults check planted both faults (``PASS faults 2 of 2``), its record check found
the figures of ``runs/signoff.csv`` (``PASS record 18 of 18``), and both power goals passed.
The figures against release 1.1 (run 11) are listed below.

============================ ==================== ====================
Figure                       Run 11               Run 16
============================ ==================== ====================
tile power, TT, workload     16.84 mW             12.71 mW
block power (estimate)       282.7 mW             249.53 mW
tile setup SS / hold FF      +39.8 / +6.9 ps      +47.2 / +6.9 ps
top setup SS / hold FF       +76.2 / +4.2 ps      +79.2 / +4.1 ps
flat setup SS / hold FF      +34.3 / +5.3 ps      +42.4 / +5.1 ps
insertion from the pin, SS   588.5 ps             585.2 ps
skew SS / FF                 75.3 / 36.3 ps       67.7 / 33.3 ps
port spread SS / FF / TT     14.7 / 15.8 / 13.5   12.9 / 16.2 / 12.8 ps
static drop tile / top       0.42% / 0.85%        0.31% / 0.84%
tile cells, synth / placed   21,368 / 24,262      21,585 / 24,623
top cells placed             21,288               21,021
SLVT tile / top              6.6% / 0.01%         6.9% / 0.01%
============================ ==================== ====================

The element bus is now the top's worst setup path at SS (+79.2 ps), since its budget takes
the neighbours' offset of the layout, 63.7 ps at SS, in place of 15 ps.

By unit, the tile's power against run 12 is that of run 13 to the last digit: the element
history and its output registers from 3.848 to 0.772 mW, the clock tree from 3.936 to
2.765 mW, and the rest within 0.1 mW. The top's own cells drew 16.70 mW against 16.83 mW, the
clock tree 4.088 against 4.229 mW.

Mutants
=======

Both mutant checks passed their bars. The top lists the two survivors of releases 1.0 and 1.1
(the memory's read enable stuck at 1 and the reset left out of an armed-bank gate). The tile
lists four::

    note: survivor 20 (all): rtl/tile/rbf_tile.sv:469: '!reset' stuck at 1, in the logic of rd_en
    note: survivor 93 (control): rtl/tile/rbf_tile_output.sv:76: u_output.position[4] stuck at 0 as the condition of 'bank_valid[beam]', in the logic of u_output.emit (Yosys's $bmux, pin S, bit 1 of 3)
    note: survivor 100 (control): rtl/tile/rbf_tile.sv:469: '!reset && read_enable_next' stuck at 1, in the logic of rd_en
    note: survivor 109 (control): rtl/tile/rbf_halfband.sv:67: '!cic_odd' stuck at 1 in 'cic_valid && !cic_odd', in the logic of u_halfband.g_beam[5].u_held_gate.ENA

Survivors 93 and 109 are those of release 1.1, and the mutant proofs proved both equal at the
tile's pins again (``mutant proofs: 5 of 5 as expected``, the slowest item 67.4 s of 600).
Survivors 20 and 100 were not in the draw of runs 13 and 14, which ran without the release
bars. They keep the read enable on through the edge after a reset, or at 1 always, so the
memories read while no line runs, which the top's bench cannot see. The tile's own bench,
which sign-off runs as an extra bench but does not count for mutants, fails on both
(``rd_en not 0 after reset``). ``make tile-reset`` (``tests/cases/tile_reset``) now shows
that in CI, on a copy of the RTL with each mutant.

Own checks
==========

The checks of ``make signoff`` gave::

    scan flush: PASS: rbf_tile: 2 chains, 8995 flops, 4497 to 4498 cycles, resets at 1 and 0
    scan flush: PASS: rbf_top: 20 chains, 79730 flops, 465 to 4498 cycles, resets at 1 and 0
    reset xcheck: PASS: 3 release phases, 2100 cycles checked, 0 with an unknown output, 0 gates with an unknown enable, 796 samples
    flat timing: PASS: func slow: setup WNS 42.4 TNS 0.0 ps (crossing WNS 138.4 TNS 0.0 ps), insertion 607.4 ps (585.2 from the pin), skew 67.7 ps (SRAM pins est.), port spread 12.9 ps
    flat timing: PASS: func fast: hold WNS 5.1 TNS 0.0 ps (crossing WNS 32.6 TNS 0.0 ps), insertion 380.0 ps (367.9 from the pin), skew 33.3 ps (SRAM pins est.), port spread 16.2 ps
    flat timing: PASS: func typical: setup WNS 172.2 TNS 0.0 ps (crossing WNS 246.4 TNS 0.0 ps), insertion 458.4 ps (442.6 from the pin), skew 44.5 ps (SRAM pins est.), port spread 12.8 ps
    flat timing: PASS: shift slow: setup WNS 668.8 TNS 0.0 ps (crossing WNS 2260.0 TNS 0.0 ps)
    flat timing: PASS: shift fast: hold WNS 5.2 TNS 0.0 ps (crossing WNS 34.6 TNS 0.0 ps)
    vt_mix: PASS SLVT 6.88% of 21585 cells
    vt_mix: PASS SLVT 0.01% of 14414 cells
    check_floorplan: PASS build/tile/3_place.def
    check_floorplan: PASS build/top/3_place.def
    mutant proofs: 5 of 5 as expected

All eight bad copies of the top's floorplan check failed it, as they must.

Hand-off
========

The hand-off holds both levels' views of commit 71516a5 with run 16 in the manifest. The read
back passed, and the renamed port was refused. Read back on the hand-off netlist with the
open timer's own extraction, the top's setup at SS is +67.9 ps against sign-off's +79.2 ps;
the other slacks agree within a few ps (``build/handoff-work/readback/timing.txt``).

Not checked
===========

DRC ran on 216 of the top die's 1,080 windows and on 36 of the tile's 99. Every figure that
touches the memory is an estimate.
