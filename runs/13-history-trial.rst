==============================================
Run 13: trial layout of the gated history
==============================================

The element history's new organization (specification, section 6) was laid out as a trial in
a scratch clone of commit f1f0185 with the RTL that commit f339a59 then took unchanged but for
two comments: the tile from synthesis to its final database, and the power check alone. The
design review's findings on timing, clock latency and area (section 5, HR-2, HR-3 and HR-5)
were judged on it.

The synthesized tile grew by 217 cells and 32.3 um² and kept the released outline::

    cells                       21585
    cell_area_um2             4672.57
    die_um                    105.840 x 88.560
    utilisation_pct             52.16

Setup at SS after the repair on extracted wires was +42.0 ps, every worst path still in the
delay evaluator (``u_delay_eval.g_beam[0].whole[9]``), and hold at FF +7.3 ps. The clock tree's
latest sink at SS was 163.4 ps and its skew 39.2 ps, against 166.6 and 38.4 ps on release
1.1's tile. The gated columns therefore took neither a second pointer nor a second gate per
column.

The power check gave 12.713 mW, 4.13 mW (24.5%) below run 12. By unit, in mW:

================ ====== ======= ====== ===== ======= ======= ========
Unit             Flops  Flops   Gates  Clock Total   Run 12  Change
================ ====== ======= ====== ===== ======= ======= ========
clock tree       \-     \-      \-     2.765 2.765   3.936   -1.171
g_compensate     128    0.227   \-     \-    0.227   3.848   -3.621
u_history        2,056  0.536   0.009  \-    0.545   \-      +0.545
top level        384    0.819   \-     \-    4.468   4.377   +0.091
other units      6,427  4.640   0.068  \-    4.708   4.684   +0.024
whole tile       8,995  6.222   0.078  2.765 12.713  16.844  -4.130
================ ====== ======= ====== ===== ======= ======= ========

The history's flops now draw 0.25 uW each, against 1.77 uW. The head and last stages of one
bit in three columns read::

    u_history.g_column[0].stage[0][17]$_DFF_P_  SDFHx1_ASAP7_75t_L 4.178e-07 1.321e-08 2.874e-09 4.338e-07
    u_history.g_column[0].stage[7][17]$_DFF_P_  SDFHx1_ASAP7_75t_L 2.262e-07 1.227e-08 2.900e-09 2.413e-07
    u_history.g_column[3].stage[0][17]$_DFF_P_  SDFHx1_ASAP7_75t_L 4.180e-07 1.296e-08 2.869e-09 4.338e-07
    u_history.g_column[7].stage[7][17]$_DFF_P_  SDFHx1_ASAP7_75t_L 2.244e-07 1.825e-08 2.903e-09 2.455e-07

The clock tree fell by 1.17 mW although it has 567 buffers against 512, because the 2,048
history flops now hang below eight gates that pass one edge in eight. The pointer's eight
flops, clocked in every cycle, draw 2.2 to 2.3 uW each.

Next items
==========

The report was read again for the next items. Of the flops that are clocked in every cycle,
those whose output did not switch in the workload draw 0.4 mW in all, most of them in the
delay evaluator's products, which hold while a beam's delay is still. The delay evaluator,
the accumulators' running sums and the extractor's windows load new values in nearly every
cycle of a line, and the accumulators' block buffer is already gated. No further change was
justified by the report, and none was made.

The same trial's mutant check (``--only mutants,coverage``) listed the tile's two survivors of
earlier runs and no new one.
