# ==================================================================
# settings.tcl
# Beamformer top layout settings by stage
# ==================================================================

set design       rbf_top
set sdc_file     constraints/rbf_top.sdc
set thread_count 5
set tile_master  rbf_tile
set ram_master   fakeregfile_128x64

# The top's delay cells and command clock flops are of the SRAM
# flavour, whose views the platform then adds.
set use_sram_flavour 1

# The synchronizers' flops, whose metastability was measured at SS.
set sync_scan_flop  SDFHx1_ASAP7_75t_L
set sync_reset_flop DFFASRHQNx1_ASAP7_75t_L

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

# The die follows from the tile's abstract: two columns of four tiles
# beside the spine, a channel between rows and a margin all round.
# Row channels are a whole number of 2.16 um steps (row pairs and M4
# tracks), so every tile stays on its rails and tracks. A row channel
# holds the two tiles' keep-outs and eight rows for taps.
set die_margin     2.16
set row_channel    4.32
set rows           4
set die_step_x     0.432
set die_step_y     2.16
set site           asap7sc7p5t

# Spine across, west to east: strip, SRAM pair, centre channel, SRAM
# pair, strip. The strips hold the feeders and the spine registers,
# 8 um of cells at the placement density, the keep-outs and 1.9 um
# for repair.
set spine_strip    12.15
set centre_channel 6.0

# The SRAM's M4 supply stripes start this far in from its pin edge in
# the layout's copy of its abstract.
set ram_stripe_start 0.144

# Keep-outs around the macros and tiles, where no cell is placed.
set ram_halo       1.08
set tile_halo      1.08

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

# South and north edges only, on M5 across the edge.
set pin_layer      M5
set pin_length     0.192
set pin_width      0.024
set pin_pitch      0.384
set group_gap      1.536
set power_pin_layer M9

# ------------------------------------------------------------------
# Rows, taps and power grid
# ------------------------------------------------------------------

set tap_distance     25
set rail_width       0.018
set rail_pitch       0.54
set strap_m5_width   0.12
set strap_m5_spacing 0.072
set strap_m5_pitch   1.08
set strap_m5_offset  0.300
set strap_m6_width   0.288
set strap_m6_spacing 0.096
set strap_m6_pitch   2.16
set strap_m6_offset  1.504
set strap_m7_width   0.544
set strap_m7_spacing 0.256
set strap_m7_pitch   3.24
set strap_m7_offset  1.0
set strap_m8_width   2.0
set strap_m8_spacing 1.0
set strap_m8_pitch   6.25
set strap_m8_offset  2.0
set strap_m9_width   2.0
set strap_m9_spacing 1.0
set strap_m9_pitch   6.25
set ram_strap_pitch  0.54
set ram_grid_halo    0.54

# The grid was sized by an estimate of static drop with point sources
# at the bump sites, 8 mW per SRAM and 30 mW per tile: M8/M9 density
# moved it most, then the M6 and M7 pitches and the straps over the
# SRAMs (3.6% with pitches of 12.5, 5.4, 4.32 and 1.08 um, 1.5% here).
# On the routed top, at the typical corner with 17 mW per tile, VDD
# dropped 1.51% and VSS 1.68%, worst at the clock cells of the centre
# channel and on the VSS rails just above and below each SRAM pair,
# which had no via up because the SRAM grid's halo ended the M5 straps
# short of them. Half the M5 pitch and half the SRAM grid's halo gave
# 1.17% and 1.32% on the same layout.

# Cut pitches that keep pdngen's via arrays to the deck's spacing.
set cut_pitch_m6_m7  0.078
set cut_pitch_m8_m9  0.114

# The platform gives M8 and M9 no resistance.
set m8_resistance    8.4e-3
set m9_resistance    8.9e-3

# Bump sites on M9: columns 50 um apart about the spine's centre line,
# two per row at a quarter of the row pitch either side of the row's
# middle, over the SRAM pairs. Each bump carries one net on a pad of
# 12 um, which covers two straps of its net.
set bump_pitch_x     50.0
set bump_pad         12.0

# ------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------

set signal_layers M2-M7
set clock_layers  M4-M7
set top_layer     M7

# Wires start on M2, as in the tile. A wire of the detailed router on
# M1 over a cell's pin broke V0.M1.AUX.3 (a V0 as wide as its M1) in
# sign-off's DRC of one rebuild.
set bottom_layer  M2

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

set place_density 0.60
set place_seed    1

# The scan_en port's buffer, the cell that buffer_ports gives the others
set scan_enable_buffer BUFx3_ASAP7_75t_SL

# The falling-edge flops, and the cells and fanouts of their scan_en
# branch (flow/top/scan_enable.tcl)
set falling_scan_flops         SDFL*
set falling_scan_cells         {trunk BUFx12f_ASAP7_75t_SL branch BUFx6f_ASAP7_75t_SL leaf BUFx4f_ASAP7_75t_SL}
set falling_scan_leaf_fanout   20
set falling_scan_branch_fanout 8

# The command side's fence starts this far above the top row's clock
# tap, and the sequencer side's ends this far below the bottom row's,
# in um.
set command_tap_clearance 4.0

# Unnamed cells follow their fenced group over this many passes, by
# nets of at most this many pins. The limit admits a clock tree's leaf
# nets: with 16, the leaf buffers of the sequencer's registers stood
# outside its fence, and repair buffered their long wires 80 ps late.
set strip_join_passes 2
set strip_join_fanout 64

# A spare group kept out of row 0's centre channel stands this far
# above it, in um: its site is 0.405 um above its lowest row.
set spare_clearance 1.08

# Spare groups under the south SRAM pairs stand one above the other
# this far apart, in um: a group is six rows (1.62 um) high.
set spare_stack_pitch 2.7

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------

# The trunk and the H-tree are placed by script in the spine's centre
# channel, from the core_clk pin to the midpoint between rows 1 and 2
# and on to the four row taps. Wire delay along them is small against
# the buffers', so the stages stand far apart.
set clock_wire_layer  M5
set trunk_layer       M7
set feed_layers       M6-M7
set trunk_buffer      BUFx16f_ASAP7_75t_SL
set trunk_step        40.0
set tile_feed_buffer  BUFx12f_ASAP7_75t_SL
set delay_buffer      BUFx2_ASAP7_75t_SL
set ram_clock_buffer  BUFx6f_ASAP7_75t_SL

# The local trees take the tile's own cells, so that the local trees
# and the tile's tree track one another across the corners.
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_buffers     {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL}
set clock_max_skew    15
set clock_max_slew    60

# The facing trees take the tighter skew, and their roots and the tile
# feeds are sized from these lists to match a row to its tiles in
# steps finer than a delay stage.
set facing_max_skew   5
set facing_root_sizes {BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx10_ASAP7_75t_SL
                       BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL}
set tile_feed_sizes   {BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx10_ASAP7_75t_SL
                       BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx5_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL}

# Arrival targets at SS, without derates, in ps. Sign-off holds the
# element and sample bus registers within 44 ps (5% of the period) of
# the mean arrival of all the top's registers, so the tile clock pins
# come at 400, which puts the spine registers (the tile's own
# insertion, as its slow view gives it, behind them) and that mean
# near 550, and the tile's latest registers under the 595 ps limit.
# The bus registers are aimed 10 ps under the bus budgets' 580 for the
# same reason. With the pins at 390 and the bus registers at 580 the
# sample bus registers stood 49 ps after the mean; with the pins at
# 410 the tile's latest registers reached 595. The tree is aimed short
# of both by what routing adds to it, about 10 ps at the tile pins and
# 7 to 19 ps at the bus registers. Aimed 27 ps short, the tile pins came
# at 375 to 396 ps on the routes, the top's registers a mean 48 ps before
# the sample bus registers, and sign-off's 44 ps port skew failed. Aimed
# 15 ps short, with the bus registers at 570, the falling-edge SRAM
# control registers of row 0 reached 593.8 ps from the pin (their fall
# through the tree takes about 45 ps more than the rise), so both are
# aimed 7 ps earlier, which keeps the bus registers' place against the
# mean.
set tile_pin_target       400
set port_register_target  563
set tile_route_allowance  22
set clock_route_allowance 15

# The delay cells are freed for hold repair at the top alone. Every
# cmd_clk path between registers carries 100 ps of hold uncertainty.
# The SRAM flavour's HB3xp67 gives the most delay for its area of the
# cells the router reaches cleanly, 40 ps at FF against 24 ps for the
# LVT cell, so a scan hop between command flops takes two cells where
# the LVT cells took three or four (runs 21 and 23).
# HB4xp67 stays barred: the router reached its input pin only with a
# corner spacing marker on M1 inside the cell, the last marker of two
# otherwise clean routes.
set hold_cells {HB3xp67_ASAP7_75t_SRAM}

# Delay cells at the output of each cmd_clk flop whose endpoints, up
# to three gates on, are all cmd_clk registers: two give the 64 ps that
# a scan hop between these flops needs at FF.
set driver_delay_cell  HB3xp67_ASAP7_75t_SRAM
set driver_delay_count 2
set driver_delay_depth 3

# Share of the slew limit kept in hand by every repair, in percent:
# sign-off read 251 ps against the 250 ps limit on three nets that
# the repair had left at 250, and later 259.5 ps on a net that the
# flow's own extraction read under 240. The electrical repairs lift the case
# analysis of scan_en and test_mode, which the func and shift modes
# hold, because the timer gives their nets no slew while sign-off reads
# up to 354 ps on them and on the gates behind them.
set slew_margin 10

# Margins that the repair behind the tree aims for, in ps. Behind the
# tree the hold repair reads clock skew and wires from the placement,
# and chains that it completed there kept 20 to 50 ps of hold slack on
# the routes, about one delay cell each. It therefore leaves misses of
# up to 40 ps to the repairs on global and extracted routes, which
# read them closer (run 23: 1,994 hold cells with a 5 ps margin here,
# 1,795 with -40).
set cts_setup_margin 15
set cts_hold_margin  -40

# Hold repair behind the tree and on the global routes inserts no
# delay cell where the latest path through it would keep less setup
# slack than this, in ps. Release 1.4's repair put a 290 ps delay cell
# on the entry stage's fan-in from the packet FIFO's read pointer,
# which then missed 833.3 ps by 1.5 ps (run 26). The margin covers the
# 16.7 ps by which the flow read setup below sign-off on that top.
set hold_setup_margin 30

# ------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------

# Capacity kept back on each layer for the detailed router. M2 keeps
# the most for pin access; M4, where the SRAM pins stand, a little
# more than the layers above. M6 is the only horizontal layer across
# the SRAMs, and the first map overflowed it at their edges alone, so
# it keeps back the least. The vertical layers overflow by about 100
# tracks in the centre channel and over row 0's SRAM pairs, where the
# buses from the south end turn north. Keeping back 0.15 on M3, M5 and
# M7 took that to 30 tracks, but one rebuild then left a V6 cut spacing
# violation at the same spot that the detailed router could not clear,
# so they keep back 0.25, with which every build routed clean.
set route_adjustments {M2 0.40 M3 0.25 M4 0.30 M5 0.25 M6 0.15 M7 0.25}

# Rounds against overflow; the default ends early and left about ten
# gcell edges one track over in the centre channel.
set grt_iterations 100

# Margins of the repair on the global routes, in ps.
set grt_setup_margin 10
set grt_hold_margin  3

# ------------------------------------------------------------------
# Detailed route and fill
# ------------------------------------------------------------------

set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Margins of the repair on extracted wires, in ps. The hold margin
# covers the 1.1 ps by which the tile's view reads hold on its outputs
# better than its netlist does in flat timing (the view lumps its clock
# pin's wire at the pin), and the 1.0 to 2.2 ps by which sign-off read
# the top's hold below the flow's (runs 21 and 23; the 2.2 ps on a
# command receiver self-loop behind a 14 fF wire), with the 5.0 ps that
# sign-off must read and 2 ps beside.
set eco_setup_margin 5
set eco_hold_margin  9

# ------------------------------------------------------------------
# Static drop
# ------------------------------------------------------------------

# Typical corner, as sign-off reads power. Each SRAM draws the 8 mW
# that sign-off charges it (its Liberty's 6 mW and the 2 mW added),
# each tile 17 mW, the workload figure of its own sign-off run (16.9),
# and the top's cells their power at the activity below.
set ir_supply    0.70
set ram_power    0.008
set tile_power   0.017
set ir_activity  0.2

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

# Chains 0 to 15 run through the tiles; the top's own flops take the
# last four, each chain on one clock.
set scan_band       2.16
set top_chains      {scan_in[16] core_clk scan_in[17] core_clk scan_in[18] core_clk scan_in[19] cmd_clk}
set chain_end_avoid *first_stage*

# After the tree the chains are ordered by clock leaf, in bands of
# 10.8 um across the spine (release 2.1's row channel).
set scan_leaf_band  10.8
