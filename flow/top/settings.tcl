# ==================================================================
# settings.tcl
# Beamformer top layout settings by stage
# ==================================================================

set design       rbf_top
set sdc_file     constraints/rbf_top.sdc
set thread_count 4
set tile_master  rbf_tile
set ram_master   fakeregfile_128x64

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

# The die follows from the tile's abstract: two columns of four tiles
# beside the spine, a channel between rows and a margin all round.
# Row channels are a whole number of 2.16 um steps (row pairs and M4
# tracks), so every tile stays on its rails and tracks.
set die_margin     2.16
set row_channel    10.8
set rows           4
set die_step_x     0.432
set die_step_y     2.16
set site           asap7sc7p5t

# Spine across, west to east: strip, SRAM pair, centre channel, SRAM
# pair, strip. The strips hold the feeders and the spine registers.
set spine_strip    13.5
set centre_channel 6.0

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
set strap_m5_pitch   2.16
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

# The grid was sized by an estimate of static drop with point sources
# at the bump sites, 8 mW per SRAM and 30 mW per tile: M8/M9 density
# moved it most, then the M6 and M7 pitches and the straps over the
# SRAMs (3.6% with pitches of 12.5, 5.4, 4.32 and 1.08 um, 1.5% here).

# Cut pitches that keep pdngen's via arrays to the deck's spacing.
set cut_pitch_m6_m7  0.078
set cut_pitch_m8_m9  0.114

# The platform gives M8 and M9 no resistance.
set m8_resistance    8.4e-3
set m9_resistance    8.9e-3

# Bump sites on M9: columns 50 um apart about the spine's centre line,
# two per row at a quarter of the row pitch either side of the row's
# middle, over the SRAM pairs. Eight M9 pairs run per bump column, so
# each site has a strap of either net within about 3 um.
set bump_pitch_x     50.0

# ------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------

set signal_layers M2-M7
set clock_layers  M4-M7
set top_layer     M7

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

set place_density 0.60
set place_seed    1

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

# Chains 0 to 15 run through the tiles; the top's own flops take the
# last four, each chain on one clock.
set scan_band       2.16
set top_chains      {scan_in[16] core_clk scan_in[17] core_clk scan_in[18] core_clk scan_in[19] cmd_clk}
set chain_end_avoid *first_stage*
