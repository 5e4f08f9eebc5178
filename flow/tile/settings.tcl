# ==================================================================
# settings.tcl
# Patch tile layout settings by stage
# ==================================================================

set design       rbf_tile
set sdc_file     constraints/rbf_tile.sdc
set thread_count 6

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

# Core sized from the scan netlist's cells at 52%, 1.2 wide (across
# the spine, x) to 1 high (along it, y), within the die area limit.
set core_utilisation 0.52
set aspect_ratio     1.2
set die_area_limit   9400.0

# Die steps: 0.432 um is a whole number of sites (0.054) and M5 tracks
# (0.048), 2.16 um of row pairs (0.54) and M4 tracks (0.048), so that
# the mirrored copy in the east column keeps its rails and pins on track.
set die_step_x  0.432
set die_step_y  2.16
set core_margin 1.08
set site        asap7sc7p5t

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

# Every pin on the east edge (the spine side of the master), on M4.
set pin_side       east
set pin_layer      M4
set pin_length     0.192
set pin_pitch      0.192
set read_pin_pitch 0.144
set group_gap      0.96

# ------------------------------------------------------------------
# Rows, taps and power grid
# ------------------------------------------------------------------

set tap_distance     25
set rail_width       0.018
set rail_pitch       0.54
set strap_m5_width   0.12
set strap_m5_spacing 0.072
set strap_m5_pitch   5.4
set strap_m5_offset  0.300
set m5_track         0.048
set strap_m6_width   0.288
set strap_m6_spacing 0.096
set strap_m6_pitch   5.4
set strap_m6_offset  0.513
set power_pin_layer  M6

# ------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------

# M1 carries only the cells' own pins: routed M1 next to a pin's V0
# breaks the via's width rule.
set signal_layers   M2-M6
set clock_layers    M4-M6
set bottom_layer    M2
set top_layer       M6

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

set place_density 0.62
set place_seed    1

# ------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------

# A grid of 4 by 3 groups, symmetric across the tile so that the
# mirrored copy in the east column has the same grid, leaves no cell
# more than 19.4 um from a group's centre.
set spare_columns    4
set spare_rows       3
set spare_reach      20.0

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

set scan_band 2.16
set scan_out_buffer BUFx2_ASAP7_75t_L
set scan_leaf_band  5.4

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------

# The tree is priced on M5, its main layer, and built of strong SLVT
# buffers alone, to keep the insertion inside the tile under 200 ps at
# SS. With the x4 and x8 buffers as well, the gated branches came out
# 23 ps later than the free ones, against 9 ps with these two. The
# skew bound leaves most of the 40 ps budget to routing and to the
# derates, and keeps the hold repair small.
set clock_wire_layer  M5
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_buffers     {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_max_skew    15
set clock_max_slew    60
set gated_min_sinks   4

# Margins that the repair behind the tree aims for, in ps: the setup
# margin covers the wire that routing adds, the hold margin the gap
# between the flow's estimate and extracted wires at FF.
set cts_setup_margin 15
set cts_hold_margin  2

# ------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------

# Capacity kept back on each layer for the detailed router. The first
# congestion map used under a fifth of every layer, and its tightest
# gcells lay at the east-edge pins, so M2 keeps the most back for pin
# access and the upper layers the stock share.
set route_adjustments {M2 0.40 M3 0.30 M4 0.25 M5 0.25 M6 0.25}

# Setup slack that the repair on the global routes keeps in hand for
# the detailed route.
set grt_setup_margin  15
set grt_hold_margin   2

# ------------------------------------------------------------------
# Detailed route and fill
# ------------------------------------------------------------------

# Decap cells carry M1 inside, so they go in before detailed routing,
# where the supply sags most. Plain fillers close the rows after it.
# The decaps have no timing view, so their values (fF) only weigh the
# sizes against each other.
set decap_cells      {DECAPx10_ASAP7_75t_L 2.0 DECAPx6_ASAP7_75t_L 1.2 DECAPx4_ASAP7_75t_L 0.8
                      DECAPx2_ASAP7_75t_L 0.4}
set decap_target_ff  400
set filler_cells     {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Margins of the repair on extracted wires, in ps. A round runs only
# where an end misses them. Hold keeps 5 ps because hold inside a
# block reads 4 to 6 ps worse when the top is timed flat.
set eco_setup_margin 5
set eco_hold_margin  5
