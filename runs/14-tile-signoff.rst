=========================================
Run 14: sign-off of the release 1.2 tile
=========================================

The working build of commit f339a59 made the tile from synthesis to GDS and ran its whole
sign-off (``make signoff-tile``, six cores). The layout came out as in run 13. Every check
passed but two::

    FAIL  goals        2 of 3 items passed, 0 s
            fail pending/power_mw: nothing fails under the pending row rbf_tile:goals:power_mw: remove the row
    FAIL  record       14 of 16 items passed, 0 s
            fail power_mw: 12.713, recorded as 16.844 (within 0.337)
            fail wire_length_um: 1.1566e+05, recorded as 1.0771e+05 (within 2.15e+03)
    SIGNOFF FAIL rbf_tile (not signed off): 26 passed; failed: goals, record; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Both failures follow from the goal being met. The pending row of the tile's power was
removed, and a run of the power and routing checks with ``--record`` wrote the new power and
wire length into ``runs/signoff.csv`` (commit 0b24dca).

The tile's figures against release 1.1 (run 11) are listed below.

======================== ================ ================
Figure                   Release 1.1      Run 14
======================== ================ ================
power at TT, workload    16.844 mW        12.713 mW
sequential               9.278 mW         6.222 mW
clock tree               4.004 mW         2.842 mW
combinational            3.561 mW         3.649 mW
setup at SS              +39.8 ps         +47.2 ps
hold at FF               +6.9 ps          +6.9 ps
synthesized cells        21,368           21,585
placed cells             24,262           24,623
die                      105.84 x 88.56   105.84 x 88.56
utilization, floorplan   51.80%           52.16%
wire length              107,711 um       115,660 um
static IR drop           0.42%            0.31%
mutant survivors         2                2 (the same)
======================== ================ ================

The clock tree's mean arrival at the registers was 161.4 ps at SS, 122.8 ps at TT and
102.8 ps at FF.
