=========
Run table
=========

Every run that decided something is listed below, with the commit it ran on. A record of
each, with the report lines, the cause and the fix, is in the file of the same number.
``signoff.csv`` holds the figures of the last recorded sign-off of each level.

==== ========= ======= ==================== ========= ========== ========== ========== ======= =================
Run  Commit    Level   Stage reached        WNS (ps)  TNS (ps)   Hold (ps)  Overflow   DRC     Area, cells
==== ========= ======= ==================== ========= ========== ========== ========== ======= =================
01   44e9d9e   tile    placement            +25.3     0          -4.1 (a)   \-         \-      30,536 cells
02   326ada3   tile    sign-off (b)         +47.5     0          +4.9       0          0       26,115 synth
03   0fa6bc2   top     placement            -302.8    -135,586   -68.1 (a)  \-         \-      16,327 cells
04   61c8d6a   tile    synthesis            met       \-         \-         \-         \-      21,290 synth
05   f287860   tile    sign-off, PASS       +39.8     0          +6.9       0          0       24,262 cells,
                                                                                               5,032 um²
06   17a1571   top     sign-off (b)         +116      0          +1.6       0          0       23,821 cells
07   5b9357f   top     sign-off, PASS       +115.9    0          +6.3       0          0       24,150 cells,
                                                                                               4,418 um²
==== ========= ======= ==================== ========= ========== ========== ========== ======= =================

(a) Before the clock tree and hold repair. (b) With failing checks, listed in the record.

The RTL is frozen at commit f287860, the RTL of runs 05 and 07.
