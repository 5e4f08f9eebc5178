====================================
Run 05: tile sign-off at RTL f287860
====================================

The tile was rebuilt from synthesis to GDS at commit f287860 (``make tile``) after the
``test_mode`` port, which drove nothing once the clock gates took ``scan_en``, was removed:
the netlist check had failed it as an unread input. The routing floor was raised to M2 after
an earlier sign-off found one V0.M1.AUX.3 marker from wire the router had placed on M1.

The whole sign-off passed. These lines are taken from its report::

    PASS  slack        30 of 30 items passed
    PASS  clocks       10 of 10 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  mutants      2 of 2 items passed
    figures: synth_cells=21368 die_area_um2=9373.2 cell_area_um2=5031.6 power_mw=16.844
             setup_slack_ns=0.039799 hold_slack_ns=0.006885
    SIGNOFF PASS rbf_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt,
             levels, goals, faults, record

=============================== =======================
Figure                          Value
=============================== =======================
setup slack, SS                 +39.8 ps
hold slack, FF                  +6.9 ps
synthesized cells               21,368
placed and routed cells         24,262 and 1,284 taps
die                             105.8 x 88.6 um
utilisation                     56.2% (51.9% at the floorplan)
power (workload, TT)            16.8 mW
static IR drop                  0.42% (limit 0.5%)
router violations               0
=============================== =======================

Not checked by this run: DRC ran on 36 of the die's windows, as the sign-off samples them.
The mutants that survived (rd_en during reset, an output slot bit, the per-line range load)
are listed in the README with their reasons or the tests added for them.
