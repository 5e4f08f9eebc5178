# ==================================================================
# floorplan.tcl
# Patch tile outline, pins, taps and power grid
# ==================================================================

source flow/tile/settings.tcl
source flow/common/setup.tcl

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_verilog $::env(NETLIST)
link_design $design
read_sdc $sdc_file
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------
# Outline from the netlist
# ------------------------------------------------------------------

# Each flop is counted at the size of its scan twin, which replaces it
# before placement.
set swap_area {}
foreach {plain scan} $scan_swaps {
    set scan_master  [[ord::get_db] findMaster $scan]
    dict set swap_area $plain [expr {[$scan_master getWidth] * [$scan_master getHeight]}]
}
set cell_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[dict exists $swap_area $name]} {
        set area [dict get $swap_area $name]
    } else {
        set area [expr {[$master getWidth] * [$master getHeight]}]
    }
    set cell_area [expr {$cell_area + double($area) / ($micron * $micron)}]
    incr cell_count
}

set core_area   [expr {$cell_area / $core_utilisation}]
set core_height [expr {sqrt($core_area / $aspect_ratio)}]
set core_width  [expr {$core_height * $aspect_ratio}]
# Rounded down to the steps, so that the utilisation never falls below
# its setting and the die stays within its area limit. Rounded to the
# nearest step, the cells of the 833.3 ps netlist gave 106.272 um across
# and 9,411 um2 against 9,400.
set die_width   [expr {$die_step_x * floor(($core_width  + 2 * $core_margin) / $die_step_x + 1e-6)}]
set die_height  [expr {$die_step_y * floor(($core_height + 2 * $core_margin) / $die_step_y + 1e-6)}]

# A netlist just over a step still lands above the area limit, as the
# netlist with the tile's half-cycle read budget did (9,411 um2). The
# width then steps back, which keeps the utilisation a fraction of a
# percent over its setting.
while {$die_width * $die_height > $die_area_limit + 1e-6} {
    set die_width [expr {$die_width - $die_step_x}]
}

initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
                     [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]

set core [$block getCoreArea]
set core_width_um  [expr {double([$core dx]) / $micron}]
set core_height_um [expr {double([$core dy]) / $micron}]
set outline [open $build_dir/reports/outline.txt w]
puts $outline [format "%-22s %10d" cells $cell_count]
puts $outline [format "%-22s %10.2f" cell_area_um2 $cell_area]
puts $outline [format "%-22s %10.3f x %.3f" die_um $die_width $die_height]
puts $outline [format "%-22s %10.3f x %.3f" core_um $core_width_um $core_height_um]
puts $outline [format "%-22s %10.2f" utilisation_pct [expr {100.0 * $cell_area / ($core_width_um * $core_height_um)}]]
close $outline

source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

source flow/tile/pins.tcl

# ------------------------------------------------------------------
# Taps and power grid
# ------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell
source flow/tile/pdn.tcl

write_db $build_dir/2_floorplan.odb
