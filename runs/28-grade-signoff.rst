=====================================
Run 28: sign-off of the grade's build
=====================================

Run 27's build F, the tile and top laid out at 833.3 ps from the committed flow, was signed off
in place (``signoff run signoff/LEVEL.toml -j 8 --record`` with ``-D`` on the build's folders),
and the project's own checks ran on it. The sign-off wrote its figures to ``runs/signoff.csv``
for the release run to compare with. The build's inputs equal commit 935d046's but for comments,
and the later commits change documents and records only.

Sign-off
========

The verdicts::

    SIGNOFF PASS rbf_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rbf_top: 30 passed; not applicable: frozen, antenna, rebuilt, record

The record check does not apply to a run that writes the record. The lock check ran at both
levels. The top's DRC ran on 216 of its 1,080 windows and found nothing in the judged rules.
The tile's equivalence passed with 80 of its 27,020 compare points resting on 20,000 random
cycles, not on a proof (``u_cic.result``, ``u_delay_eval...product_radius`` and others), which
sign-off notes. Sign-off's mutant check lists the top's two survivors of earlier runs, within its
bars.

The figures, against release 1.4 at 888.8 ps:

================================== ============== ============== ============== ==============
Figure                             Tile           Tile, run 25   Top            Top, run 25
================================== ============== ============== ============== ==============
period (ps)                        833.3          888.8          833.3          888.8
setup at SS / hold at FF (ps)      +41.7 / +6.0   +42.0 / +7.1   +56.7 / +7.9   +66.2 / +8.0
power at TT, workload (mW)         14.00          12.72          267.78 (est.)  249.79 (est.)
power goal (mW)                    14.4           13.5           273.0          256.0
IR drop                            0.37%          0.37%          0.88% (est.)   0.84% (est.)
placed cells                       25,556         24,643         20,061         20,144
cell area (um²)                    5,177.3        5,063.1        4,090.4        4,110.5
die (um²)                          9,373.2        9,373.2        104,039        104,039
wire length (um)                   116,155        116,016        274,439        275,538
================================== ============== ============== ============== ==============

The block's power at the grade is 267.78 mW (estimate), of which the eight tiles and the 16
memories take 249.60 mW and the top's own cells 18.18 mW. It lies 5.2 mW under its goal. The
tile's 14.00 mW lies 0.40 mW under its goal; at 888.8 ps the same energy per sample would be
13.13 mW against release 1.4's 12.72 mW, the cost of the faster adders and their SLVT cells.

Own checks
==========

The checks ran with ``CHECK_TILE_DIR``, ``CHECK_TOP_DIR``, ``GRADE_TILE_DIR`` and
``GRADE_TOP_DIR`` on the build. Every one passed, except the first flat timing at SS, which
stopped on the new listing of the latest sink's clock tree (the name match did not take a
falling-edge flop's name with brackets); flat timing was run again with the fixed script, and
passed at SS, FF and TT.

======================================== ==============================================
Check                                    Result
======================================== ==============================================
scan flush                               20 chains, 79,730 flops at the top; 2 chains,
                                         8,995 flops in the tile
reset X-check                            796 samples, none unknown
flat timing, func                        setup +37.1 ps at SS, hold +6.0 ps at FF,
                                         crossings +116.2 and +31.0 ps
flat timing, shift                       setup +682.5 ps at SS, hold +7.6 ps at FF
insertion from the pin, SS / FF / TT     580.9 / 366.3 / 440.3 ps (limit 595)
skew, SS / FF / TT                       68.4 / 34.3 / 45.6 ps (limit 100)
port-register spread, SS / FF / TT       11.6 / 15.4 / 11.5 ps (limit 20)
hold breakdown                           1,622 hold buffers (limit 1,822), all traced
setup through the delay cells            1,729 cells, worst +49.4 ps against 30 ps
Vt mix, synthesized                      tile 8.04%, top 0.02% SLVT
Vt mix, routed                           tile 14.65%, top 15.04% SLVT (limit 32%)
floorplan checks                         both levels pass
grade 1.125 GHz, tile                    met at 888.8 ps, setup and hold
grade 1.125 GHz, top                     met at 888.8 ps, setup and hold
grade 1.125 GHz, flat                    setup +89.2 ps at SS, met
======================================== ==============================================

The latest sink's tree at SS, from the flat timing::

    latest sink, u_ram_p4_m0.write_mask_q[1]$_DFF_N_/CLK, by stage
      root, to the input of clkbuf_leaf_19_clk_local_2_net    546.2 ps
      leaf, to the sink                                       34.7 ps
      from the pin                                           580.9 ps
    latest tile sink, u_tile_0/u_output.g_beam[1].bank_value[13]$_DFF_P_/CLK, by stage
      spine, pin to u_tile_0/clkbuf_0_core_clk               375.9 ps
      root, to the input of u_tile_0/clkbuf_0__08997_        140.8 ps
      leaf, to the sink                                       26.7 ps
      from the pin                                           543.4 ps

The latest sink is a falling-edge control flop of a delay memory at the top, 14.1 ps inside the
cap (release 1.4: 585.4 ps, 9.6 ps inside). The tiles' latest flop arrives 37.5 ps earlier.

Not checked
===========

The mutant proofs, the gate-reset proof and the testbench at 0.8888 ns were not run on this
build; they read the RTL, which release 1.4 left unchanged, and run in the release run.
