====================================================
Run 07: top sign-off, flat timing and the own checks
====================================================

The top was rebuilt at commit 5b9357f from synthesis to GDS (``make top views-top``) on the
tile of run 05, and signed off with the tile's own report as the evidence for its level. The
project's own checks ran on the same build (``make own-checks``).

Three faults of run 06 were mended before it. The crossings got their entries in
``signoff/rbf_top.toml``. The repair round on extracted wires now also starts on a slew over
the limit, and the repairs keep 10% of the slew limit in hand. Each bump site now feeds its M9
strap at three points along its pad instead of one point at its centre. The VSS drop at the
north row's SRAMs, which the one-point model put at 1.67%, is within the 1.5% share with the
pad's length counted.

The first flat timing of that build then read a hold miss that the top's own sign-off, which
times the tiles by their Liberty view, did not see::

    flat timing: FAIL: func fast: hold WNS -1.8 TNS -1.8 ps (crossing WNS -1.8 TNS -1.8 ps)
    worst hold path across the tile edge
    Startpoint: u_tile_6/out_data[5]$_SDFF_PP0_
    Endpoint: g_merge[3].u_merge.west_data_q[5]$_DFF_P_

The top's repair on extracted wires now keeps 8 ps of hold in hand instead of 3 ps, which
covers what the tile's netlist and wires read worse than its view.

=========================================== ============== ==============
Figure                                      Before         After
=========================================== ============== ==============
flat hold at FF, across the tile edge       -1.8 ps        +1.2 ps
top hold at FF (the flow's report)          +3.3 ps        +8.0 ps
top setup at SS (the flow's report)         +83.7 ps       +74.9 ps
clock insertion at SS, from the pin         584.2 ps       584.3 ps
clock skew at SS                            96.2 ps        96.1 ps
port-register spread at SS                  46.6 ps        46.6 ps
=========================================== ============== ==============

The own checks on this build, from ``make own-checks``::

    scan flush: PASS: rbf_tile: 2 chains, 8987 flops, 4493 to 4494 cycles, resets at 1 and 0
    scan flush: PASS: rbf_top: 20 chains, 79584 flops, 465 to 4494 cycles, resets at 1 and 0
    reset xcheck: PASS: 3 release phases, 2100 cycles checked, 0 with an unknown output
    flat timing: FAIL: func slow: setup WNS 34.3 TNS 0.0 ps, insertion 605.2 ps (584.3 from
                 the pin), skew 96.1 ps (SRAM pins est.), port spread 46.6 ps
    flat timing: FAIL: func fast: hold WNS 1.2 TNS 0.0 ps, port spread 34.4 ps
    flat timing: PASS: shift slow: setup WNS 616.6 TNS 0.0 ps

The flat timing fails on the spread of the registers on both sides of a tile's edge alone,
which the specification's clocking plan holds to 20 ps. It stays in ``signoff/pending``.

The mutants that survived the benches, each with the reason no test at the pins can see it:

======================================================= =====================================================
Mutant                                                  Reason
======================================================= =====================================================
tile: ``position[4]`` stuck at 0 in the output's emit   the banks' valid flags change only at the first line
                                                        start, in a stretch where the slots of the beams it
                                                        would confuse never fall (argued, not proved)
tile: ``!cic_odd`` stuck at 1 in a halfband state gate  the held value is always reloaded by the even output
                                                        before the odd output reads it; only power changes
top: one macro's ``ren_in`` stuck at 1                  the extra reads are never used
top: reset left out of one armed bank's gate enable     every line needs a line command, which copies the
                                                        pending bank into the armed bank first
======================================================= =====================================================

``make signoff`` on a clean clone of commit 7a46382 rebuilt both levels from RTL to GDS and
repeated both verdicts in 59 minutes on 4 to 6 threads, with every recorded figure within 2%
of ``signoff.csv``::

    SIGNOFF PASS rbf_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt,
             levels, goals, faults
    SIGNOFF PASS rbf_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The lock was not applicable there because the clone had no copy of the locked limits beside
it; CI compares them. The own checks then gave the same figures as above, and the flat timing
check failed on the port-register spread alone.
