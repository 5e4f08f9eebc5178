=========================================
Run 26: release 1.4 timed at 833.3 ps
=========================================

The routed tile and top of run 25 were timed at a ``core_clk`` of 833.3 ps, the planned
1.2 GHz grade, without a new layout. The tile and the top alone ran within run 25's ``make
signoff`` (``make grade-timing-tile grade-timing-top``); both levels flat ran afterwards on the
same build with its stitched parasitics (``make grade-timing-flat``, 8 min). The SDC's period
follows the grade, and with it the bounds and budgets that the SDC derives from the period: the
crossing and reset bounds (833.3 ps), the test budgets and the tile's port budget. The fixed
port delays (355, 445 and 1,800 ps), the uncertainties and the neighbours' insertion stay as
written. ``cmd_clk`` stays at 4.0 ns, because the front end's rate of one eighth of the core
clock arrives on the element bus in ``core_clk`` cycles and has no clock of its own. Only the
func mode was timed.

================ ======= ====== ================= ======== ==================================
Level            Corner  Check  WNS / TNS (ps)    Failing  Units (failing, worst ps)
================ ======= ====== ================= ======== ==================================
rbf_tile         SS      setup  -20.5 / -329.2    40       ``u_delay_eval`` 19 (-20.5),
                                                           ``u_config`` 12 (-18.1), ``u_cic``
                                                           9 (-12.7)
rbf_tile         FF      hold   +7.4              0
rbf_top, alone   SS      setup  -1.5 / -2.0       2        ``u_entry_stage`` 2 (-1.5)
rbf_top, alone   FF      hold   +9.0              0
flat             SS      setup  -18.1 / -2,090.4  298      in each tile ``u_delay_eval`` 18
                                                           (-10.8), ``u_config`` 10 (-18.1),
                                                           ``u_cic`` 9 (-12.7); ``u_entry_stage``
                                                           2 (-1.4)
flat             FF      hold   +7.4              0
================ ======= ====== ================= ======== ==================================

The worst paths::

    rbf_tile  -20.5  u_delay_eval.g_beam[0].product_x[3] -> whole[9]: 21 stages, 713 ps,
                     8 FAx1 310 ps
    flat      -18.1  u_tile_7/u_config.g_beam[7].active_focus_step[0] -> focus_value[23]:
                     28 stages, 732 ps, 11 FAx1 369 ps
    flat      -12.7  u_accumulate.sample_read[6] -> u_cic.g_beam[4].state_3[13] (tile):
                     23 stages, 705 ps, 8 FAx1 267 ps
    rbf_top   -1.5   u_packet_fifo.read_pointer[1] -> u_entry_stage.entry_data[0]: 10 stages,
                     643 ps, one SRAM-flavour HB3xp67 of 290 ps

Every failing path lies inside a tile but two. The tile's misses are carry chains of 8 to 11
full adders in the delay evaluation, the focus update and the CIC, 10 to 20 ps over; they need
the adders' logic restructured or the faster flavour, not a new layout alone. The top's two
misses at the entry stage come from a delay cell that the hold repair put on a crossing path's
fan-in with 66 ps of setup in hand at 888.8 ps; a build for the grade must keep SRAM-flavour
delay cells off such paths.
Paths across the tile edge keep +91.1 ps at the grade. Hold is met at FF everywhere (+7.4 ps),
since it does not depend on the period.

Not checked
===========

The shift mode, the TT corner and the sign-off command were not run at the grade; the tile's
views used by the top alone were written from the 888.8 ps constraints, whose arcs do not
depend on the period.
