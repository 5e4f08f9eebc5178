=========
Run table
=========

Every run that decided something is listed below, with the commit it ran on. A record of
each, with the report lines, the cause and the fix, is in the file of the same number.
``signoff.csv`` holds the figures of the last recorded sign-off of each level.

The routed figures are setup WNS and TNS at SS and hold WNS at FF after the repair on extracted
wires, or sign-off's where the stage reached is a sign-off. The global-route figures are the
flow's after the repair on the global routes, from which detailed routing starts. Overflow is
the global route's, in tracks; DRC is the detailed router's count.

==== ========= ===== ==================== ================ ================ ======== === ================= ======
Run  Commit    Level Stage reached        Routed WNS / TNS Global route WNS Overflow DRC Area, cells       Power,
                                          SS, hold FF (ps) / TNS SS, hold                                  mW
                                                           FF (ps)
==== ========= ===== ==================== ================ ================ ======== === ================= ======
01   44e9d9e   tile  placement            +25.3 / 0,       \-               \-       \-  30,536 cells
                                          -4.1 (a)
02   326ada3   tile  sign-off (b)         +47.5 / 0, +4.9  \-               0        0   26,115 synth
03   0fa6bc2   top   placement            -302.8 /         \-               \-       \-  16,327 cells
                                          -135,586,
                                          -68.1 (a)
04   61c8d6a   tile  synthesis            met              \-               \-       \-  21,290 synth
05   f287860   tile  sign-off, PASS       +39.8 / 0, +6.9  +30.0 / 0, +2.5  0        0   24,262 cells,     16.84
                                                                                         5,032 um²
06   17a1571   top   sign-off (b)         +116 / 0, +1.6   -216 / \-, \-    \-       0   23,821 cells
07   5b9357f   top   sign-off, PASS       +115.9 / 0, +6.3 -146.0 / -649.7, 125      0   24,150 cells,
                                                           +2.0                          4,418 um²
08   d6970e6   top   trial builds (c)     +60.9 / 0, +5.2  +56.1 / 0, -0.3  137      0   21,472 cells
09   ba71d08   tile  sign-off, release,   +39.8 / 0, +6.9  +30.0 / 0, +2.5  0        0   24,262 cells,     16.84
                     PASS                                                                5,032 um²
09   ba71d08   top   sign-off, release,   +76.2 / 0, +4.2  +56.7 / 0, -5.1  109      0   21,285 cells,     282.7
                     PASS                                                                4,226 um²
10   1fb35bb   tile  mutant proofs (d)    \-               \-               \-       \-  \-
11   ced40be   tile  sign-off, release,   +39.8 / 0, +6.9  +30.0 / 0, +2.5  0        0   24,262 cells,     16.84
                     PASS                                                                5,032 um²
11   ced40be   top   sign-off, release,   +76.2 / 0, +4.2  +56.7 / 0, -5.1  109      0   21,285 cells,     282.7
                     PASS (e)                                                            4,226 um²
11   ced40be   top   ECO, sign-off,       +76.2 / 0, +4.2  \-               \-       0   21,288 cells,     282.7
                     release, PASS                                                       4,226 um²
12   761acd5   tile  power check          \-               \-               \-       \-  24,262 cells      16.84
12   761acd5   top   power check          \-               \-               \-       \-  21,285 cells      282.7
13   f339a59   tile  trial layout (f)     +42.0 / 0, +7.3  +30.4 / 0, +2.1  6        0   24,623 cells      12.71
14   f339a59   tile  sign-off (b)         +47.2 / 0, +6.9  +30.4 / 0, +2.1  6        0   24,623 cells,     12.71
                                                                                         5,090 um²
15   6c27f62   top   sign-off (b)         +83.1 / 0, +4.2  \-               \-       0   21,034 cells,     249.6
                                                                                         4,225 um²
16   71516a5   tile  sign-off, release,   +47.2 / 0, +6.9  +30.4 / 0, +2.1  6        0   24,623 cells,     12.71
                     PASS                                                                5,090 um²
16   71516a5   top   sign-off, release,   +79.2 / 0, +4.1  -14.5 / -25.3,   76       0   21,021 cells,     249.5
                     PASS                                  -1.7                          4,222 um²
17   71516a5   top   timing checks (g)    +79.2 / 0, +4.1  \-               \-       \-  \-
18   f9ebfe3   tile  sign-off, PASS       +42.0 / 0, +7.1  \-               \-       0   24,643 cells,     12.72
                                                                                         5,063 um²
18   f9ebfe3   top   sign-off, PASS       +78.8 / 0, +4.0  +45.8 / 0, +2.1  14       0   22,393 cells,     250.5
                                                                                         4,348 um²
19   f9ebfe3   top   ECO, sign-off,       +78.7 / 0, +4.0  \-               \-       0   22,393 cells      250.5
                     PASS (h)
20   c3ee1c0   tile  sign-off, release,   +42.0 / 0, +7.1  \-               \-       0   24,643 cells,     12.72
                     PASS                                                                5,063 um²
20   c3ee1c0   top   sign-off, release    +78.8 / 0, +4.7  \-               \-       0   \-                \-
                     (b)
21   ceaf619   tile  sign-off, release,   +42.0 / 0, +7.1  \-               \-       0   24,643 cells,     12.72
                     PASS                                                                5,063 um²
21   ceaf619   top   sign-off, release,   +78.8 / 0, +4.0  +45.8 / 0, +2.1  14       0   22,393 cells,     250.5
                     PASS                                                                4,348 um²
21   ceaf619   top   ECO, sign-off,       +78.7 / 0, +4.0  \-               \-       0   22,393 cells      250.5
                     release, PASS (h)
22   d24d169   top   routed (i)           +63.1 / 0, +5.2  \-               \-       0   21,597 cells      \-
23   91d4dd1   top   trial builds (l),    +66.2 / 0, +8.0  +49.5 / 0, -3.1  24       0   20,144 cells,     \-
                     partial sign-off                                                    4,111 um²
24   551620f   top   DRC (j)              \-               \-               \-       0   \-                \-
25   6b427ba   tile  sign-off, release,   +42.0 / 0, +7.1  \-               \-       0   24,643 cells,     12.72
                     PASS                                                                5,063 um²
25   6b427ba   top   sign-off, release,   +66.2 / 0, +8.0  +49.5 / 0, -3.1  24       0   20,144 cells,     249.8
                     PASS                                                                4,111 um²
26   6b427ba   both  timing at 833.3 ps   -18.1 / -2,090,  \-               \-       \-  \-                \-
                     (k)                  +7.4 (flat)
27   935d046   tile  trial builds at      +34.5 / 0, +6.1  +29.5 / 0, +2.2  1        0   25,556 cells      \-
                     833.3 ps (m)
27   935d046   top   trial builds at      +49.4 / 0, +9.0  +41.9 / 0, -5.9  31       0   20,085 cells      \-
                     833.3 ps (m)
28   935d046   tile  sign-off, PASS       +41.7 / 0, +6.0  +29.5 / 0, +2.2  1        0   25,556 cells,     14.00
                                                                                         5,177 um²
28   935d046   top   sign-off, PASS       +56.7 / 0, +7.9  +41.9 / 0, -5.9  31       0   20,061 cells,     267.8
                                                                                         4,090 um²
29   7b48dcd   tile  sign-off, release,   +41.7 / 0, +6.0  +29.5 / 0, +2.2  1        0   25,556 cells,     14.00
                     PASS                                                                5,177 um²
29   7b48dcd   top   sign-off, release,   +56.7 / 0, +7.9  +41.9 / 0, -5.9  31       0   20,061 cells,     267.8
                     PASS                                                                4,090 um²
30   5e2445c   cells metastability at SS  \-               \-               \-       \-  \-                \-
                     (n)
31   11cbb7f   tile  trial builds and     +40.0 / 0, +6.4  +29.8 / 0, +3.1  16       0   25,121 cells,     13.72
                     sign-off (b) (o)                                                    5,112 um²
31   11cbb7f   top   trial builds and     +40.6 / 0, +7.8  +5.9 / 0, -7.8   14       0   20,216 cells,     265.7
                     sign-off (b) (o)                                                    4,138 um²
32   f300ed5   tile  sign-off, release,   +40.0 / 0, +6.4  +29.8 / 0, +3.1  16       0   25,121 cells,     13.72
                     PASS (p)                                                            5,112 um²
32   f300ed5   top   sign-off, release,   +40.6 / 0, +7.8  +5.9 / 0, -7.8   14       0   20,216 cells,     265.7
                     PASS (p)                                                            4,138 um²
33   8192607   tile  sign-off, release,   +40.0 / 0, +6.4  +29.8 / 0, +3.1  16       0   25,121 cells,     13.72
                     PASS                                                                5,112 um²
33   8192607   top   sign-off, release,   +40.6 / 0, +7.8  +5.9 / 0, -7.8   14       0   20,216 cells,     265.7
                     PASS                                                                4,138 um²
34   210d17e   top   trial builds (b) (q) +54.8 / 0, +6.5  +36.4 / 0, -3.7  9        0   19,775 cells,     \-
                                                                                         4,033 um²
35   70ed354   tile  trial builds and     +42.8 / 0, +7.1  +30.8 / 0, +4.3  21       0   25,667 cells,     12.62
                     sign-off (b) (r)                                                    4,905 um²
36   cc0e370   top   trial builds (b) (s) +56.4 / 0, +7.9  +36.9 / 0, -0.1  0        0   20,096 cells,     \-
                                                                                         4,058 um²
37   cc0e370   tile  sign-off (b) (t)     +42.8 / 0, +7.1  +30.8 / 0, +4.3  21       0   25,667 cells,     12.62
                                                                                         4,905 um²
37   cc0e370   top   sign-off (b) (t)     +56.4 / 0, +7.9  +36.9 / 0, -0.1  0        0   20,072 cells,     254.9
                                                                                         4,048 um²
38   e6a19a2   tile  sign-off, release,   +42.8 / 0, +7.1  +30.8 / 0, +4.3  21       0   25,667 cells,     12.62
                     PASS                                                                4,905 um²
38   e6a19a2   top   sign-off, release,   +56.7 / 0, +5.5  +35.1 / 0, +0.1  1        0   19,775 cells,     254.9
                     PASS                                                                4,049 um²
39   749211f   top   trial builds (b) (u) +12.2 / 0, +3.1  \-               \-       \-  \-                \-
40   d6fccaf   tile  sign-off (b) (v)     +41.0 / 0, +6.7  +28.6 / 0, +2.4  0        0   26,050 cells,     13.12
                                                                                         5,004 um²
40   d6fccaf   top   sign-off (b) (v)     +21.3 / 0, +7.1  -11.6 / -11.6,   2        0   20,118 cells,     259.5
                                                           -0.3                          4,135 um²
41   83a541d   tile  sign-off, release,   +41.0 / 0, +6.7  +28.6 / 0, +2.4  0        0   26,050 cells,     13.12
                     PASS                                                                5,004 um²
41   83a541d   top   sign-off, release,   +55.3 / 0, +5.7  +34.9 / 0, -2.5  0        0   20,119 cells,     258.9
                     PASS                                                                4,072 um²
42   a5a1226   top   sign-off (w)         +48.3 / 0, +5.3  +32.2 / 0, -3.3  0        0   20,040 cells,     258.7
                                                                                         4,069 um²
43   a5a1226   tile  sign-off, release,   +41.0 / 0, +6.7  +28.6 / 0, +2.4  0        0   26,050 cells,     13.12
                     PASS (x)                                                            5,004 um²
43   a5a1226   top   sign-off, release,   +48.3 / 0, +5.3  +32.2 / 0, -3.3  0        0   20,040 cells,     258.7
                     PASS (x)                                                            4,069 um²
44   573e462   tile  sign-off, release,   +41.0 / 0, +6.7  +28.6 / 0, +2.4  0        0   26,050 cells,     13.12
                     PASS                                                                5,004 um²
44   573e462   top   sign-off, release,   +48.3 / 0, +5.3  +32.2 / 0, -3.3  0        0   20,040 cells,     258.7
                     PASS                                                                4,069 um²
==== ========= ===== ==================== ================ ================ ======== === ================= ======

(a) Before the clock tree and hold repair. (b) With failing checks, listed in the record.
(c) The last of the trial builds of the record (topf6); the record lists each.
(d) A repeat of run 09's build on another machine failed in the mutant proofs; the record
gives the cause, the fix and three repeats of the proofs. (e) Killed for memory beside the
ECO's sign-off and run again on the same build. (f) The RTL of f339a59 in a scratch clone of
f1f0185; the flow's figures, not sign-off's. (g) On run 16's database, the neighbours' clock
as a virtual clock; the baseline's figures. (h) The ECO's 32 spares are cells of the base, so
the count is the base's. (i) Release 1.3's flow on the folded RTL; the flow's figures on
extracted wires. (j) Commit c3ee1c0 built again, before and after the fix of 551620f, and the
trial of run 23 routed from M2. (k) Routed tile and top of run 25 at a core_clk of 833.3 ps,
without a new layout; a negative slack is a figure here. (l) The last trial, the top alone
on run 22's tile; sign-off's slack figures, and the record lists every trial.
(m) The last trial, F, with the flow's figures; the record lists every trial, and run 28
signed off the same build.
(n) Tau and window of the synchronizer flops in the kit's SS models, with the circuit
simulator; no layout. (o) S3, the last trial, built from the flow of commit 11cbb7f and signed
off at each level; the record lists the trials before it. (p) SIGNOFF PASS at both levels; three own checks
of the 1.125 GHz grade stopped on their scripts, fixed in 55e8bf2 and 8192607.
(q) T2d, the last trial top on release 2.2's outline with release 2.1's tile; sign-off's
timing and electrical checks alone, and the record lists every trial.
(r) The candidate tile, with the fractional logic cells in synthesis; signed off in full, every
check passed but ``record``. (s) I4, the top alone on the recovered tile; sign-off's timing and
electrical checks, and the record lists every trial.
(t) Recorded release 2.2's figures; the top failed the static drop on release 2.1's bump sites,
and two own checks failed, as the record lists.
(u) The C copy's tile under release 2.2's top flow, sign-off's timing alone; the record lists
the tile's, the bump map's and the capture mode's trials. (v) Recorded release 2.3's figures;
both levels passed, two own checks failed and the top held 1,876 hold buffers, as the record
lists with the trials that followed.
(w) S4, the last trial top on run 41's tile, recorded by sign-off in every check but DRC, LVS,
coverage, mutants, gate simulation and faults; the record lists every trial.
(x) Both levels passed sign-off, and one own check, the cell classes, failed on the new
``scan_en`` branch's buffers, as the record lists.

The power is the sign-off's power check at TT on the workload run. A top's figure is the
block's, with its eight tiles and the memories' estimate, and rests on the memories'
typical-only model.

The RTL was frozen at commit f287860 for runs 05 to 07, and is frozen again at commit bef4e95,
which adds the entry stage of the design review's section 3.

Release 1.1 (run 11) is an ECO on the routed top of release 1.0. Its RTL change stood in a
patch in ``eco/``, and release 1.0's RTL stayed frozen. Release 1.2 folds that patch into the
sources and changes the tile's element history for power (runs 12 to 15), with the reason in
the README's RTL freeze section.

Release 1.3 (runs 18 to 21) adds spare cells to both levels and makes its change, the tile
mask of the line command, as a metal-only ECO on the top's spares. Main's RTL stays that of
release 1.2, and the change's patch is in ``eco/``.

Release 1.4 (runs 22 to 26) folds release 1.3's patch into the top's RTL, so the tile mask is
in the base layout and every spare is free, and cuts the top's hold buffers at their causes.
The reason for this RTL change after the freeze is in the README's RTL freeze section.

Release 2.0 (runs 27 to 29) moves ``core_clk`` to 833.3 ps, the 1.2 GHz grade, with the
locked limits of that grade. The RTL is release 1.4's, and the same build meets the 1.125 GHz
grade.

Release 2.1 (runs 30 to 33) keeps release 2.0's RTL and limits. It measures the synchronizer
flops' metastability, sets every synchronizer's stages side by side on one clock leaf, and adds
the duty cycle of ``core_clk`` to the constraints of both levels.

Release 2.2 (runs 34 to 38) recovers area: the top's outline is cut to at most 98,000 um² with
every target of release 2.1 kept.

Release 2.3 (runs 39 to 44) mends the tile's C at a line start after a line-start hold, times
``scan_en`` at the top in a capture mode, and feeds the top from a bump map with one net per
bump. The RTL change after the freeze has its reason in the README's RTL freeze section. Its
first release commit (run 41) held more hold buffers at the top than the target allows, and the
second (run 44) is signed off.
