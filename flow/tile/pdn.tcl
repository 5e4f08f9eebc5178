# ==================================================================
# pdn.tcl
# Patch tile power grid, M1/M2 rails, M5/M6 straps
# ==================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name tile -voltage_domains CORE -pins $power_pin_layer

add_pdn_stripe -grid tile -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
# M5 straps centred across the core on its tracks. From a fixed offset the
# last pair stood up to 4.3 um from the east edge, and the rails of that
# strip fed its clock buffers over twice the reach of the others.
set block       [ord::get_db_block]
set core        [$block getCoreArea]
set core_width  [expr {double([$core dx]) / [$block getDbUnitsPerMicron]}]
set pair_pitch  [expr {$strap_m5_width + $strap_m5_spacing}]
set strap_gaps  [expr {floor(($core_width - $pair_pitch) / $strap_m5_pitch)}]
set edge_strip  [expr {($core_width - $pair_pitch - $strap_gaps * $strap_m5_pitch) / 2.0}]
set m5_offset   [expr {$strap_m5_offset + $m5_track * round(($edge_strip - $strap_m5_offset) / $m5_track)}]
add_pdn_stripe -grid tile -layer M5 -width $strap_m5_width -spacing $strap_m5_spacing \
    -pitch $strap_m5_pitch -offset $m5_offset
add_pdn_stripe -grid tile -layer M6 -width $strap_m6_width -spacing $strap_m6_spacing \
    -pitch $strap_m6_pitch -offset $strap_m6_offset

add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}

pdngen
