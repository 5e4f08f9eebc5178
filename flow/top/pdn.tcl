# ==================================================================
# pdn.tcl
# Beamformer top power grid
# ==================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------

# Rails and the M5/M6 straps stay in the spine and the channels, since
# the tiles and SRAMs cut them. M7 crosses the tiles' M6 straps, and
# the M8/M9 mesh carries the bumps' current over the whole block.
define_pdn_grid -name top -voltage_domains CORE -pins $power_pin_layer

add_pdn_stripe -grid top -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width $strap_m5_width -spacing $strap_m5_spacing \
    -pitch $strap_m5_pitch -offset $strap_m5_offset
add_pdn_stripe -grid top -layer M6 -width $strap_m6_width -spacing $strap_m6_spacing \
    -pitch $strap_m6_pitch -offset $strap_m6_offset
add_pdn_stripe -grid top -layer M7 -width $strap_m7_width -spacing $strap_m7_spacing \
    -pitch $strap_m7_pitch -offset $strap_m7_offset
add_pdn_stripe -grid top -layer M8 -width $strap_m8_width -spacing $strap_m8_spacing \
    -pitch $strap_m8_pitch -offset $strap_m8_offset
# The M9 pairs are laid out from the spine's centre line, where the
# middle bump column stands.
set pair_centre [expr {$strap_m9_width + $strap_m9_spacing / 2.0}]
set strap_m9_offset [expr {fmod($spine_centre - $die_margin - $pair_centre, $strap_m9_pitch)}]
add_pdn_stripe -grid top -layer M9 -width $strap_m9_width -spacing $strap_m9_spacing \
    -pitch $strap_m9_pitch -offset $strap_m9_offset

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# ------------------------------------------------------------------
# SRAMs
# ------------------------------------------------------------------

# Dense M5 straps across the macro's M4 supply pins, for its 8 mW.
define_pdn_grid -macro -name sram -cells $ram_master -voltage_domains CORE -halo $ram_grid_halo
add_pdn_stripe -grid sram -layer M5 -width $strap_m5_width -spacing $strap_m5_spacing \
    -pitch $ram_strap_pitch -offset $strap_m5_offset
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# ------------------------------------------------------------------
# Tiles
# ------------------------------------------------------------------

define_pdn_grid -macro -name tile -cells $tile_master -voltage_domains CORE -halo $tile_halo
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7

pdngen
