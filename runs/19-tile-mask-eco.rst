=============================================
Run 19: the tile-mask ECO on the top's spares
=============================================

The ECO stage (``flow/eco/tile_mask.tcl``) ran on the base top of run 18's build and made
release 1.3's change, a line command that arms only the tiles in its mask, on spare cells,
with connections changed and nothing else. The patched copy's RTL and bench come from
``eco/``. The sign-off of the ECO'd top (``signoff/rbf_top_eco.toml``) ran on the result.

Change
======

The stage finds the sequencer's ``seq_arm``, ``entry_mask`` and ``cfg_write`` registers by name
and the nets at each tile's ``seq_arm`` and ``cfg_write`` pins, and takes for each gate the
nearest free spare of its function. The stage's report lists each gate::

    write_next_0     AO21  spare_south_east_0_12    AO21x1_ASAP7_75t_L       15.6 um
    arm_n_0          INV   spare_strip_0_0          INVx1_ASAP7_75t_L         8.0 um
    tile_arm_0       AND2  spare_strip_0_8          AND2x2_ASAP7_75t_L       21.4 um
    tile_write_0     AND2  spare_strip_0_9          AND2x2_ASAP7_75t_L        9.2 um
    ...
    eco: 32 spares used, 79 nets rerouted

The table below lists the spares used by group.

======================================== ====== =========================================
Groups                                   Spares Gates
======================================== ====== =========================================
``spare_south_*``                        4      AO21 of write bits 0, 5, 6 and 7
``spare_strip_0``, ``spare_strip_1``     10     AO21 of write bits 1 to 4; INV and AND2
                                                of tiles 0 and 1
``spare_strip_2`` to ``spare_strip_7``   16     INV and AND2 of tiles 2 to 7
``spare_merge_1``, ``spare_receiver``    2      AND2 of tiles 5 and 6
======================================== ====== =========================================

The first build of the change took the row registers' QN outputs into a NOR2 at each tile
pin, as the review's option (design review, TM-6). Sign-off's electrical check failed::

    fail slew/func/SS: 7 pins over; worst spare_strip_1_6/A 0.2932 ns (at most 0.25)

Routed on M2 to M5, the QN nets of row 0 went round the SRAM pair from the centre channel to
the strips, about 70 um behind a flop's output. The gates now stand at the tile pins and take
the nets that reached them, which the base layout drives with its own repeaters: an AND2 on
each pin, with an inverter of the arm before the write pin's (8 AO21, 16 AND2, 8 INV).

Layers
======

The changed nets are held to M2 to M5, and the router left 0 violations. The goal was to keep
M6 to M9 and their vias as they were, and it was met for M8, M9, V7 and V8 only. Three ways
were tried, each on the routed base of its build:

================================================ ===================================
Attempt                                          Nets changed on M6 / M7
================================================ ===================================
1: touched nets' wires taken away, routed on M2  15 nets on M6 or M7, among them
   to M5 (NOR2 gates, before the row 0 fix)      ``elem_data[34]`` and ``[52]``
2: touched nets keep their wires                 156 wiring faults on fixed wire and
                                                 17 router violations; not taken
3: as 1, on the base with the row 0 fix          16 / 7
4: as 3, with the gates at the tile pins         14 / 6
================================================ ===================================

The nets at the tile pins (8 arm nets, 8 write nets) crossed the SRAM columns on M6 and M7 in
the base layout, because the SRAMs block M1 to M4 and M5 runs along the column. A gate at a
tile pin changes every such net's pins, and the router takes its old wires away, M6 and M7
included. The router also moved neighbour nets in the tightest spots (``net2849`` and the
sequencer's ``_12087_`` among the 14). Keeping those wires needs the old wire cut at the pin
that leaves it, which the flow cannot do. ``signoff/rbf_top_eco.toml`` therefore freezes M8,
M9, V7 and V8, and the miss stays in ``tb/pending``.

Results
=======

Sign-off's ``frozen`` check on the ECO'd top::

    pass base_layers: 0 changes
    pass pins: 0 changes
    pass pin_order: 0 changes
    pass outline: 0 changes
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=89

The 89 nets are the 79 that the stage touched and 10 neighbours that the router moved,
within the bound of 129 that the specification derives (section 9.5). The flow's timing
through the spares, on extracted wires, keeps 322.9 ps of setup slack at SS and 42.2 ps of
hold slack at FF.

The ECO'd top passed every check of its sign-off (``SIGNOFF PASS rbf_top_eco: 30 passed``),
equivalence against the patched RTL and DRC included. Its figures against the base top's of
the same build (run 18) are listed below.

================================== ================== ==================
Figure, sign-off                   Base top           ECO'd top
================================== ================== ==================
setup at SS / hold at FF           +78.8 / +3.97 ps   +78.7 / +3.97 ps
block power at TT (estimate)       250.49 mW          250.50 mW
IR drop (estimate)                 0.84%              0.84%
synthesized cells (reference)      14,411             14,440
================================== ================== ==================

The ECO'd top's synthesized reference is the patched copy's netlist, which is the change's
logic over the base's. The worst hold is the same command FIFO scan hop as the base's, so the
ECO took no hold and no clock insertion.
