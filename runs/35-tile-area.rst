===================================
Run 35: recovery of the tile's area
===================================

The tile of release 2.1 (run 33's build) was measured by unit, cell class and flavour
(``make tile-area``), and trial tiles were built from synthesis with changed synthesis settings,
each signed off at its timing. The RTL, the constraints and the layout flow are release 2.1's.
The die shrinks by a step only when the scan netlist falls below the area of the step's core
at 52%, 4,658.1 um² for the next step along the spine, 41.4 um² under release 2.1's netlist.

Trials
======

The settings tried are listed below with the scan netlist's area. The effort and area goal
are the synthesizer's own settings.

============================================== ============= =================================
Synthesis                                      Scan netlist  Die
                                               (um²)
============================================== ============= =================================
release 2.1                                    4,699.5       105.84 x 88.56 um
setup uncertainty 10 ps and 0 ps (trial only)  +9.5, -4.0    \-
clock at 900 ps and 1,000 ps (trial only)      -3.5, -56.1   \-
highest effort                                 -12.8         \-
area goal                                      -24.8         \-
area goal and highest effort, laid out         4,674.6       105.84 x 88.56 um
eight seeds                                    no gain       \-
fractional sizes of the logic cells, highest   4,485.9       103.68 x 86.40 um
effort (candidate)
============================================== ============= =================================

The clock trials show that slack buys no area: the structures built for speed (the delay
evaluator's products and sums and the parameter banks' accumulators) stay so up to about
1,000 ps. ``repair_timing -recover_power 100 -setup_margin 20`` on the global routes resized no
cell and rebuilt 21 logic cones for 0.5 um², and was reverted. The fractional sizes are barred
by the platform, and their x1 counterparts are a third to a half larger. The candidate keeps
the fractional inverters and the delay cells barred, and the layout's repairs choose from the
platform's cells as before.

Area by unit
============

The scan netlist's and the routed tile's areas by unit are listed below, with each unit's worst
setup at SS on the flow's extracted wires. The flow's worst slack is 36.1 ps before and 35.0 ps
after, where sign-off reads 40.0 and 42.8 ps.

================= ======== ======== ======== ======== ========== ==========
Unit              Scan     Scan     Routed   Routed   Setup (ps) Setup (ps)
                  before   after    before   after    before     after
================= ======== ======== ======== ======== ========== ==========
rbf_tile (own)    163.6    159.6    227.9    217.6    53.6       45.2
u_accumulate      599.7    578.0    618.2    606.5    69.4       69.9
u_cic             361.7    343.1    392.7    373.0    42.0       38.9
u_compensate      54.7     53.4     55.9     53.8     76.3       76.8
u_config          1,084.9  1,064.1  1,196.3  1,178.4  36.1       35.0
u_delay_eval      869.7    785.3    885.6    799.9    36.7       37.1
u_extractor       234.2    193.3    235.8    201.5    73.8       76.9
u_halfband        318.4    310.0    339.4    329.8    43.8       44.9
u_history         756.0    754.5    796.3    791.1    68.6       71.4
u_output          53.7     53.4     57.0     56.3     88.3       58.0
u_read_control    148.3    148.1    149.7    150.1    73.1       73.2
shared            54.5     43.0     133.4    123.2    \-         \-
spare cells       \-       \-       23.4     23.4     \-         \-
================= ======== ======== ======== ======== ========== ==========

Areas are in um². A cell of the synthesizer or the layout belongs to the unit whose registers
or outputs its fan-out reaches, and to "shared" where it reaches several. The class table is in
the specification, section 9.1. The routed tile carries about 420 um² more than its scan
netlist, mostly 519 clock buffers (145 um²), 1,252 hold buffers (100 um²) and 1,699 repeaters
(137 um²).

Candidate
=========

The candidate was signed off in full at the tile's level. Every check passed but ``record``,
whose figures moved with the smaller die, so the record is renewed on the release build.

=================================== ====================== ======================
Figure                              Release 2.1 (run 33)   Candidate
=================================== ====================== ======================
die                                 105.84 x 88.56 um,     103.68 x 86.40 um,
                                    9,373 um²              8,958 um²
core and utilization                103.68 x 86.40 um,     101.52 x 84.24 um,
                                    52.46%                 52.45%
scan netlist, cells                 4,699.5 um², 21,780    4,485.9 um², 21,995
routed cells                        5,111.5 um², 25,121    4,904.6 um², 25,667
setup at SS, hold at FF             +40.0 ps, +6.4 ps      +42.8 ps, +7.1 ps
power at TT on the workload         13.72 mW               12.62 mW
SLVT, synthesized and routed        8.01%, 13.81%          10.37%, 13.99%
1.125 GHz grade, setup and hold     +80.2 ps, +7.0 ps      +71.8 ps, +7.9 ps
=================================== ====================== ======================

The synthesizer's own estimate of the candidate misses the clock by 1 ps, and the layout gives
+35.0 ps on the flow's extracted wires. A rebuild from the final files gave the same netlist,
DEF and routed netlist. Both equivalence targets of the tile, ``check-floorplan-tile`` with its
bad cases, ``vt-mix-tile``, ``vt-mix-routed-tile`` and ``tile-area-bad`` passed on it.

Open
====

About 500 hold buffers guard the copy from pending to armed parameters in ``u_config``, whose
capture clock comes about 15 ps later behind one more buffer level, and about 640 sit on the
input ports. Trimming them in the clock tree would save power, not die area, and was not tried.
