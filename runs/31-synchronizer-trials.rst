================================================================
Run 31: trial builds of the synchronizers and the duty cycle
================================================================

Three trial builds laid out both levels from synthesis with the flow of release 2.1: the
synchronizers' stages set side by side, clocked from one leaf and kept from the repairs on
``core_clk`` (``flow/top/synchronizers.tcl``), the duty-cycle term in both levels' constraints and
the tile's read-pin budget (specification, sections 10.5 and 10.6). The RTL is release 2.0's. S1
was the first build, S2 repeated it with the read-pin budget counted from the rising edge, and S3
added the tile outline's step back under the area limit. S3 is the build that the release
commit rebuilds. Slacks are sign-off's unless marked as the flow's.

Synchronizers
=============

Before (release 2.0, run 29) and after (S3), from ``make synchronizers`` on the routed tops. The
resolution time is the setup slack at SS from one stage to the next, the hold the slack of the
same pair at FF.

=========================== ================== ================== ================= =================
Bit                         Distance           Clock nets         Cells between     t_r / hold (ps)
=========================== ================== ================== ================= =================
write pointer 0, before     6.09 um            two rows' leaves   INV, HB3xp67      576.5 / 39.7
write pointer 2, before     5.94 um            two rows' leaves   INV, HB3xp67      567.1 / 44.9
write-side reset, before    63.21 um           two rows' leaves   three INV         588.4 / 39.5
core reset, before          0.85 um            one leaf           INV               711.3 / 14.9
read pointer 1, before      7.2 um             two leaves         INV, HB3xp67 (2)  3,449.0 / 14.5
write pointer 0, after      1.51 um            one leaf           INV               699.5 / 23.4
write pointer 2, after      1.51 um            one leaf           INV               700.3 / 23.0
write-side reset, after     1.51 um            one leaf           INV               704.7 / 21.7
core reset, after           1.57 um            one leaf           INV               711.0 / 14.4
read pointer 1, after       1.51 um            one leaf           INV, HB3xp67 (3)  3,474.2 / 36.4
=========================== ================== ================== ================= =================

Before, the check fails on 20 faults: a delay cell between the stages of every write pointer
bit, three inverters on the write-side reset, eight bits with their stages on different leaves,
flops of the SRAM flavour and of other sizes than the measured ones, and the write-side reset's
resolution time below its share of the target. After, every stage is the measured flop
(``SDFHx1_ASAP7_75t_L`` or ``DFFASRHQNx1_ASAP7_75t_L``), every bit's stages share one clock net,
and only the inverter stands between ``core_clk`` stages. On ``cmd_clk`` the hold repair puts
three delay cells between the stages for the 100 ps hold uncertainty, and each bit keeps more
than 3.46 ns. The least ``core_clk`` resolution time rose from 567.2 to 699.5 ps. The MTBF
figures of S3 are those of the release run, whose build is the same.

The first stage is set on the side where its source stood after global placement. On S3 the
read pointer's bit 2 keeps that order but its source moved to the other side in the later
legalization, which changes no timed figure.

Duty cycle
==========

Sign-off's timer takes the term from the constraints. Its report of the worst setup path of
S1's top at SS, from a falling-edge SRAM launch flop to a rising-edge register's SI pin, reads::

    Startpoint: u_ram_p6_m0.clear_q$_DFF_N_
    Endpoint: u_ram_p1_m0.read_data[10]$_DFF_P_
                                  0.4166    0.4166   clock core_clk (fall edge)
                                  0.8333    0.8333   clock core_clk (rise edge)
                                 -0.0417    1.3041   inter-clock uncertainty
                                            0.0505   slack (MET)

With ``SDC_NO_DUTY=1`` the same run (``signoff run signoff/rbf_top.toml --only slack``) gives
+54.2 ps as its worst slack, on ``elem_line``, a path between rising edges, and the path above
is 16.7 ps better, +67.2 ps. The half-cycle paths of S3 by level, with and without the term
(``make half-cycle``), are listed below.

====== ======= ====== ======== =================== ====================
Level  Corner  Check  Term     Rise to fall (ps)   Fall to rise (ps)
====== ======= ====== ======== =================== ====================
tile   SS      setup  on / off +77.2 / +93.9       none
tile   FF      hold   on / off +35.2 / +35.2       none
top    SS      setup  on / off +198.6 / +215.2     +40.5 / +57.2
top    FF      hold   on / off +352.3 / +369.0     +352.8 / +369.5
flat   SS      setup  on / off +198.6 / +215.2     +40.5 / +57.2
flat   FF      hold   on / off +354.0 / +370.7     +352.8 / +369.5
====== ======= ====== ======== =================== ====================

The tile's column is its read pins, 15 outputs whose budget counts from the rising edge, so the
term moves their setup by 16.7 ps and their hold (``-min 0``) not at all. At the top and flat,
592 endpoints are taken on the falling edge (the SRAM launch flops' D pins from the feeders'
registers and the tiles' read pins) and 2,305 on the rising edge after a falling-edge launch
(2,304 macro pins and one SI pin). The worst of these is that SI pin, ``u_elem_input.data_q[13]``,
at +40.5 ps, timed in ``func`` though ``scan_en`` keeps it from being captured there. The worst
functional groups are listed below at SS with the term.

=========================================== ========== ===========
Group                                       Endpoints  Worst (ps)
=========================================== ========== ===========
feeders' write masks to the launch flops    256        +198.6
feeders' write addresses                    112        +212.1
tiles' ``rd_en`` to the launch flops        16         +218.7
tiles' ``rd_addr`` to the launch flops      112        +235.5
launch flops to the macros' ``wmask_in``    1,024      +101.1
launch flops to the macros' ``wdata_in``    1,024      +101.6
launch flops to the macros' ``raddr_in``    112        +116.5
=========================================== ========== ===========

Sign-off of S3
==============

The levels of S3 were signed off from the clone's own flow (``make signoff-top``):

The figures of the two runs are listed below.

=================================== ====================== ==========================
Figure                              Tile                   Top
=================================== ====================== ==========================
setup at SS, ``func``               +40.0 ps               +40.6 ps
hold at FF                          +6.4 ps                +7.8 ps
power at TT on the workload         13.72 mW               265.7 mW (estimate)
static IR drop                      0.379%                 0.884% (estimate)
placed cells                        25,121                 20,216
die                                 9,373.2 um²            104,039 um²
checks failed                       record                 levels
=================================== ====================== ==========================

The tile's run failed only its record, since its power fell from 14.00 to 13.72 mW with the
new outline's netlist, and the top's failed only ``levels``, because the tile's report said
FAIL. The tile's record was renewed from S3 with ``--only power --record``, and
``runs/signoff.csv`` holds it.

What failed on the way
======================

S1 failed three tile checks. Its read-pin budget was written against the falling edge
(``-clock_fall``, 200 ps), and sign-off's port-budget check read it as 0.2 ns against its bar of
0.454 ns from the rising edge, so the budget is now written from the rising edge as half a
period, 200 ps and the duty term (633.3 ps), which times the same path. The new budget changed
the synthesized tile to 4,699.5 um² of cells, which rounded down gave a die of
106.272 x 88.56 um, 9,411 um² against 9,400. The floorplan now steps the width back until the
die fits (105.84 x 88.56 um, 52.46% utilization). On that wider die the static drop on VSS was
0.553% at a clock buffer, against 0.5%. S3's drop is 0.379%, and the cause on S1's die was not
traced.

The top's global route of S3 ends 14 tracks over after the repair and 25 after its first pass,
at the same spot as before (x 133 to 134 um, y 38.8 to 39.3 um), against 31 and 15 in release
2.0. The item stays in ``tb/pending`` with its three attempts.

Not checked
===========

S2 was not signed off. The metastability figures rest on run 30, and the reset synchronizers'
flop on the cases that run 30 could measure.
