=================================================
Run 30: metastability of the synchronizer flops
=================================================

The resolution time constant (tau) and window (T_w) of the synchronizer flops were measured
at SS, 0.63 V and 100 C with ngspice 45, the kit's BSIM-CMG models (``7nm_SS.pm``, compiled
model loaded with ``pre_osdi``) and the kit's parasitic-extracted cell netlists, which
``scripts/metastability/cell_netlist.py`` rewrites into ``build/metastability`` at run time
(M cards renamed to N, layout annotations and W dropped). ``make metastability`` (include
``scripts/metastability.mk``) runs the sweep and the fit, with at most four simulations at
once. The flops are those of the pointer synchronizers (``SDFHx1_ASAP7_75t_L``), the faster
flavour proposed for them (``SDFHx1_ASAP7_75t_SL``) and the reset synchronizers
(``DFFASRHQNx1_ASAP7_75t_L``). The reset synchronizers tie D high, so their asynchronous event
is the release of RESETN, which was swept as a seventh case besides the two data edges of each
flop. Rising D and the release of the reset synchronizers' flop are measured on the master
latch rather than on QN (section 2.1).

1. Conditions
=============

The conditions of every simulation are listed below.

===================== ===================================================================
Item                  Setting
===================== ===================================================================
corner                SS models, 0.63 V, 100 C
clock and input       ideal ramps of 25 ps from 10% to 90% (31.25 ps full swing)
load on QN            INVx1 of the flop's flavour and 1 fF
tie-offs              SDFHx1: SE = SI = 0; DFFASRHQNx1: RESETN = SETN = VDD
                      (release case: D = SETN = VDD, RESETN driven)
tolerances            reltol 1e-6, maximum step 0.2 ps
start                 supply ramped from 0 in 5 ps (uic), one clock edge to set the
                      flop, then the measured edge at 235.6 ps (50%)
window                700 ps after the measured edge; a point has settled when QN is
                      within 10% of a rail 1 ps before the end and its last 50% crossing
                      is at least 50 ps before the end
===================== ===================================================================

A chain of five INVx1_ASAP7_75t_L under the same models gave 7.12 ps (falling output) and
7.40 ps (rising) per stage at a fan-out of one, and INVx1_ASAP7_75t_SL 5.70 and 6.03 ps. The
SS Liberty gives the LVT inverter 9.5 ps at 10 ps and 0.72 fF, a heavier load than the
0.60 fF of one inverter input, so the set-up was taken as sound.

2. Method
=========

For each flop and data edge the data edge (50% point) was bisected between 100 ps before
and 30 ps after the clock's 50% point, with QN's final value as the verdict, to a bracket of
5.9e-23 s (40 runs). The data edge was then moved earlier than that point by 25 offsets,
log-spaced from 1e-19 to 1e-11 s, and the clock-to-output time (clock 50% to the last 50%
crossing of QN) was recorded. The nominal clock-to-output is that of data 130 ps before the
clock. ``scripts/metastability/fit.py`` fits t_cq = t_0 - tau ln(offset) over the longest
run of neighbouring points (at least 8) whose residuals stay within 1 ps, and the window
follows from t_cq = t_ref + tau ln(T_w / offset), so T_w = exp((t_0 - t_ref) / tau). T_w is
given against two references: the simulated nominal clock-to-output, and the SS Liberty's
clock-to-output of the same cell for 25 ps and the same load (NLDM table interpolated at
1.60 fF for LVT, 1.62 fF for SLVT, the inverter's input capacitance plus 1 fF). The
project's resolution time is a slack that already subtracts the Liberty clock-to-output, so
the Liberty-referred window is the one to use with it.

The release case takes the same steps with RESETN in place of D. RESETN is low from the start,
so QN is high at the measured edge, and its rising edge was bisected in the same bracket for
the latest release that still lets the flop capture the high D on that edge (the recovery
point). The offsets move the release earlier, QN falling is measured, and the nominal point
releases RESETN 130 ps before the clock. Its Liberty reference is the CLK to QN falling arc,
as for the data cases, and not the Liberty's recovery check of RESETN.

2.1 Master mode
---------------

For DFFASRHQNx1 with rising D and for the release, QN does not follow the master's
resolution (section 4), so these two cases are measured on the master latch itself
(``"measure": "master"`` in ``scripts/metastability/flops.json``). The master's storage node
and its inverted copy are ``n_m8_g`` and ``n_m5_g`` in the converted netlist (the gates of M8
and M5). They are the two nodes that stay balanced longest in the node dumps of section 4,
at about 0.27 and 0.35 V, and the slave's nodes follow them. The resolution time is the last
time, measured from the clock's 50% point, at which the two nodes part by 80% of VDD, and it
counts only if they are still that far apart at the end of the window. The 50% and 90%
points are recorded as well, and their slope over the same range is reported as a check.
QN still gives the verdict of every run, so the bisection is unchanged.

In this mode the offsets are run on both sides of the boundary: the captured side moves the
event earlier than the bisected point, as in the other cases, and the missed side moves it
later than the bracket's late end. Each side is fitted with the criteria below and both must
hold. The table line gives the captured side, so that it compares with the other cases. A
point above the floor that lands on the wrong side, or whose master does not resolve, fails
the target.

The master's resolution is taken as the output edge when the window is derived, so the
Liberty-referred T_w pairs with the project's resolution time as before: the synchronizer
fails when the master has not resolved by the Liberty clock-to-output plus the slack. The
output edge in fact lags or leads the master by a delay d, and the window scales as
exp(d / tau). On falling D, where QN does follow the master, QN crossed 50% between 2.5 ps
before and 4.7 ps after the master's 80% point. On rising D and the release QN's crossing
does not track the master at all (section 4), so d is not known for them. The record gives
two further figures. One assumes d is at most 4.7 ps, as on falling D. The other refers the
fit to the clock edge itself, which holds for any d up to the whole Liberty clock-to-output
and is a loose upper bound.

2.2 Fit criteria
----------------

A fit holds when its rms residual is at most 0.5 ps, R² is at least 0.999 and its range
spans two decades or more and reaches down to 1e-15 s. Below 1e-17 s the outcome no longer
follows the data edge monotonically (section 4), so points there are recorded but neither
fitted nor failed. A point above 1e-17 s that is missed or does not settle, a bisection that
does not bracket, a missing kit file or simulator, and a fit that does not hold each fail
the target.

3. Results
==========

The fits of ``make metastability`` with the two master-mode cases, abridged from
``build/metastability/fit.txt``. For those two cases t_cq is the master's resolution time, and
the nominal and Liberty columns are QN's clock-to-output as for the other cases::

    cell                      input          tau ps  t_cq ps    T_w ps  Lib t_cq  T_w,lib ps             range s  max ps  rms ps  result
    SDFHx1_ASAP7_75t_L        D rise         11.937    67.88      2.02     64.59        2.66     2e-16   4.6e-14   0.947   0.471  holds
    SDFHx1_ASAP7_75t_L        D fall         11.938    67.32      2.11     65.36        2.48     2e-17   2.2e-14   0.680   0.346  holds
    DFFASRHQNx1_..._L         D rise         15.040    74.35       9.6     70.52        12.4     1e-16   4.6e-13   0.994   0.460  holds
    DFFASRHQNx1_..._L         D fall         14.984    71.87      3.24     69.18        3.88     2e-17   1.0e-13   0.892   0.407  holds
    DFFASRHQNx1_..._L         RESETN rise    15.084    74.35      14.2     70.52        18.3     2e-17   1.0e-12   0.790   0.300  holds
    SDFHx1_ASAP7_75t_SL       D rise          9.987    52.85      1.41     50.48        1.79     1e-16   4.6e-14   0.829   0.450  holds
    SDFHx1_ASAP7_75t_SL       D fall          9.629    54.38      2.22     52.92        2.59     2e-17   4.6e-14   0.781   0.370  holds

The release case's recovery point lies 26.49 ps after the clock's 50% point (RESETN's 50%
point), and rising D's setup point 14.16 ps before it.

The two master-mode cases, from the same file, with the missed side's fit and the slope at
the other two fractions over the captured side's range:

=================== ============ =================== ============ =========== ============
Case                Side         Range (s)           tau (ps)     max, rms    tau at 50%,
                                                     at 80%       (ps)        90% (ps)
=================== ============ =================== ============ =========== ============
D rise              captured     1.0e-16 to 4.6e-13  15.04        0.99, 0.46  15.83, 14.60
                    missed       4.6e-17 to 1.0e-14  15.31        0.85, 0.46  15.24, 15.82
release             captured     2.2e-17 to 1.0e-12  15.08        0.79, 0.30  15.70, 14.76
                    missed       2.2e-17 to 1.0e-13  15.78        0.83, 0.33  15.66, 16.28
=================== ============ =================== ============ =========== ============

The method was checked on two cases whose QN-based tau holds, by running them in master mode
as well (``build/metastability/master-check``, settings in its ``flops.json``, which differ
from the project's only in the ``measure`` entries, and ``SDFHx1_ASAP7_75t_L`` master nodes
``n_m8_g`` and ``n_m9_g``). The comparison is given below.

=================================== ============= ============== ===============================
Case                                tau, QN (ps)  tau, master    QN's 50% crossing less the
                                                  (ps)           master's 80% point (ps)
=================================== ============= ============== ===============================
SDFHx1_ASAP7_75t_L, D rise          11.94         13.10          -14.0 to -3.8, median -10.1
DFFASRHQNx1_ASAP7_75t_L, D fall     14.98         15.17          -2.5 to 4.7, median -2.0
=================================== ============= ============== ===============================

On falling D of DFFASRHQNx1 the two agree within 0.2 ps, and QN keeps a nearly fixed
distance from the master. On rising D of the scan flop they differ by 1.2 ps, more
than the 1 ps aimed at. There QN's lead over the master's 80% point is not fixed: over the
fit range it grows from 3.8 ps near 2e-13 s to 14.0 ps near 2e-16 s, so the master's split
and QN follow different curves at these offsets, and the master's does not reach QN's slope
within the simulated range. The cause was not found. The master-mode tau was the larger in both
checks, so it does not understate tau against a QN-based measure.

The figures to use are summarized below, with the worse data edge of each flop. T_w (sim)
is referred to the simulated nominal clock-to-output, and T_w (Liberty) to the Liberty's.
For the master-mode cases both are taken with the master's 80% point as the output edge
(section 2.1).

======================== ========= ============== ============ ============= ==============
Flop                     tau (ps)  t_cq, sim (ps) T_w, sim     t_cq, Liberty T_w, Liberty
                                                  (ps)         (ps)          (ps)
======================== ========= ============== ============ ============= ==============
SDFHx1_ASAP7_75t_L       11.94     67.3 to 67.9   2.1          64.6 to 65.4  2.7
SDFHx1_ASAP7_75t_SL      9.99      52.9 to 54.4   2.2          50.5 to 52.9  2.6
DFFASRHQNx1_ASAP7_75t_L  14.98     71.9           3.2          69.2          3.9
(D fall)
DFFASRHQNx1_ASAP7_75t_L  15.04     74.3           9.6          70.5          12.4
(D rise, master)
DFFASRHQNx1_ASAP7_75t_L  15.08     74.4           14.2         70.5          18.3
(release, master)
======================== ========= ============== ============ ============= ==============

The T_w of the master-mode cases is not referred as firmly as the others, because the delay
from the master to the output is not known for them (section 2.1). The bounds are listed
below. The missed side has the larger tau and a smaller window. For a synchronizer check
both sides can be covered by the larger tau with the sum of the two windows, which bounds
their sum for any slack.

======================== ============== ================ ============== ==================
Case                     T_w, Liberty   T_w, Liberty,    T_w, clock     Missed side:
                         (ps)           d up to 4.7 ps   edge (ps)      tau, T_w, Liberty
======================== ============== ================ ============== ==================
D rise                   12.4           16.9             1346           15.31 ps, 5.0 ps
release                  18.3           25.0             1967           15.78 ps, 6.2 ps
======================== ============== ================ ============== ==================

The curve is not a single straight line over the whole sweep. The local slope of the L
scan flop falls from 12.3 ps per unit of ln(offset) near 1e-17 s to 11.2 ps near 1e-13 s, so
the longest run within 1 ps covers two to three decades with an rms of 0.35 to 0.47 ps. The
fitted tau is that of the deep metastable range, which sets the failure rate. Above about
1e-13 s the points bend toward the nominal clock-to-output.

4. What failed or went unchecked
================================

Measured on QN, DFFASRHQNx1 with rising data and the release of RESETN both failed, and for
the same reason, which is why they are now measured on the master latch. Near either boundary
QN's falling edge does not follow the offset. Their QN fits in
``build/metastability/with-release/fit.txt`` were::

    cell                input        tau ps  t_cq ps  T_w ps  Lib t_cq  T_w,lib ps  range s          max ps  rms ps
    DFFASRHQNx1_..._L   D rise        8.211  74.35    8.37    70.52     13.3        1e-14  2.2e-12   0.512   0.405  FAIL
    DFFASRHQNx1_..._L   RESETN rise   8.062  74.35    8.63    70.52     13.9        2e-14  4.6e-12   0.612   0.489  FAIL

The points below show the flat clock-to-output (ps, all captured).

============ ============ ============
Offset (s)   D rise       RESETN rise
============ ============ ============
1e-17        141.40       132.99
1e-16        141.13       132.90
1e-15        138.97       131.99
1e-14        129.14       126.20
1e-13        110.89       110.87
1e-12        91.46        91.13
============ ============ ============

The master latch does balance at these boundaries, but QN does not show it on the captured
side. Node voltages written for rising D at 1e-17 s and for the release at 2.2e-16 s show the
master's two nodes held at about 0.27 and 0.35 V from about 45 ps to 175 ps (release) and
235 ps (D) after the clock. The slave reads that level as a captured one, so QN falls through
50% after 141 ps (133 ps for the release) while the master is still balanced, and it reaches
the rail only once the master resolves. The measured t_cq is then the slave's delay from a
balanced master, which is why it is flat. On the missed side QN dips below 50% and rises
again once the master falls back, up to 277 ps after the clock. These returns were run as a check outside the target, with 13
offsets from 1e-17 to 1e-14 s after the boundary (``build/metastability/missed-side``):

============ ============ ============
Offset (s)   D rise       RESETN rise
============ ============ ============
1e-17        270.22       277.00
1e-16        226.69       238.15
1e-15        177.36       192.75
1e-14        no dip       no dip
============ ============ ============

Their slope grows from about 16 to 25 ps per unit of ln(offset), a single line misses them
by up to 6 ps, and beyond 3e-15 s the dip no longer reaches 50%, so they give neither a fit
that holds nor a tau to use. They do show that the reset synchronizers' flop balances for
longer on these events than on falling data, so the falling edge's tau of 14.98 ps is not
known to bound the release. The master-mode sweeps record QN's last crossing beside the
master's resolution at every point (``output_last_ps`` in ``points.json``). On the captured
side QN crossed 23 to 106 ps (D) and 24 to 144 ps (release) ahead of the master's 80% point,
and on the missed side 7 to 24 ps and 4 to 32 ps ahead, varying with the offset. No fixed
delay from the master to QN could therefore be read from these runs, and the window of the
two cases is given with the bounds of section 3.

The slope of the master-mode cases depends on the fraction of VDD by up to 1.2 ps over the
captured side's range (15.8 ps at 50%, 14.6 ps at 90% for rising D). Near the floor
(1e-17 to 1e-15 s) the release's fractions agree within 0.3 ps, and those of falling D within
0.02 ps. The fraction dependence grows toward large offsets, where the master does not start
from a balanced state. The missed side's tau is 0.3 to 0.7 ps above the captured side's. The
master nodes of ``SDFHx1_ASAP7_75t_SL`` were not identified, and master mode was not run on
it.

Every case missed at one or more offsets below 5e-18 s (data earlier than the bisected point,
yet not captured), because the run's numerical resolution is about 1e-17 s at these
tolerances. Tighter abstol or vntol (1e-13 A, 1e-9 V) stopped the operating point from
converging, and abstol 1e-13 alone took 23 minutes a run at a 0.1 ps step, so the resolution
floor was set at 1e-17 s instead. The step is 0.2 ps, not 0.1 ps: at one point near the
setup time, steps of 0.1, 0.25 and 0.5 ps gave the same clock-to-output within 1 fs, at a
fifth of the run time.

The operating point of DFFASRHQNx1 with D low did not converge, so every flop now starts from
zero with a ramped supply. ngspice also ended one run a step of 2.5e-25 s short of its stop
time ("Timestep too small"); the final value is now taken 1 ps before the stop and that one
abort is accepted.

A first sweep ran before the two rules above (the 1e-17 s floor and the fit criteria) were
settled, and stopped on the misses below 1e-17 s. ``make metastability`` was then run again
from scratch with those scripts (``METASTABILITY_OUT=build/metastability/final``, 414
simulations in 26 minutes on four processes). Its runs matched the first sweep's and
matched the six data cases of the table above and ended with the failure of rising D. With
the release case added, ``make metastability`` was run once more from scratch
(``METASTABILITY_OUT=build/metastability/with-release``, 483 simulations in 22 minutes on four
processes). Its six data cases matched the earlier run to the last digit, and it ends with::

    metastability fit: FAIL: DFFASRHQNx1_ASAP7_75t_L_rise: fit range starts at 1e-14 s, above 1e-15 s;
    DFFASRHQNx1_ASAP7_75t_L_release: R^2 0.998813 below 0.999; fit range starts at 2.15e-14 s, above 1e-15 s

With master mode added, ``make metastability`` was run from scratch into the default output
(``build/metastability``, 535 simulations in 26 minutes on three processes, the fourth being
taken by the check run at the start). Its five QN-measured cases matched ``with-release`` to
the last digit, its two master-mode cases matched the check run, and every fit holds, so
the target passes.

Clock, data and RESETN came from ideal ramps, not INVx1 buffers, and only one slew and load
were run. ``make metastability-bad`` passes: each of its five inputs fails the check as it
must. The first four are a kit path without the models, a PATH without ngspice, a window of
200 ps (``tests/cases/metastability/unresolved.json``, whose bisection
stops unresolved at a bracket of 1.3e-13 s) and a sweep whose points alternate by 3 ps
(``tests/cases/metastability/jitter``)::

    metastability: FAIL: missing ngspice on PATH
    metastability fit: FAIL: SDFHx1_ASAP7_75t_L_rise: no 8 neighbouring points fit a line within 1.0 ps

The fifth, for master mode (``tests/cases/metastability/master``), holds the master sweeps of
the check run, with the captured side of rising D alternated by 3 ps and the master of the
release left unresolved at 1e-15 s on the missed side. Its fit fails with::

    metastability fit: FAIL: DFFASRHQNx1_ASAP7_75t_L_rise: captured side: no 8 neighbouring points fit a line within 1.0 ps;
    DFFASRHQNx1_ASAP7_75t_L_release: missed side offset 1e-15 s master unresolved
