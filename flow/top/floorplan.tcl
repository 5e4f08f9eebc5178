# ==================================================================
# floorplan.tcl
# Beamformer top die, tiles, SRAMs, pins, taps and grid
# ==================================================================

source flow/top/settings.tcl
source flow/common/setup.tcl
set macro_lef $::env(RAM_LEF)

read_liberty $macro_lib
if {[info exists ::env(TILE_LIB)] && $::env(TILE_LIB) ne ""} { read_liberty $::env(TILE_LIB) }
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $macro_lef
read_lef $::env(TILE_LEF)
read_verilog $::env(NETLIST)
link_design $design
read_sdc $sdc_file
set_dont_use $dont_use_cells

set db     [ord::get_db]
set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc um {value} { return [expr {double($value) / $::micron}] }
proc snap_up {value step} { return [expr {$step * ceil($value / $step - 1e-6)}] }

# ------------------------------------------------------------------
# Die from the tile and the spine
# ------------------------------------------------------------------

set tile_cell   [$db findMaster $tile_master]
set ram_cell    [$db findMaster $ram_master]
set tile_width  [um [$tile_cell getWidth]]
set tile_height [um [$tile_cell getHeight]]
set ram_width   [um [$ram_cell getWidth]]
set ram_height  [um [$ram_cell getHeight]]

# Every tile origin must fall on the die steps, or the mirrored column
# loses its rails and pin tracks.
proc off_step {value step} {
    set steps [expr {$value / $step}]
    return [expr {abs($steps - round($steps)) > 1e-6}]
}
if {[off_step $tile_width $die_step_x] || [off_step $die_margin $die_step_x] ||
    [off_step $tile_height $die_step_y] || [off_step $row_channel $die_step_y] || [off_step $die_margin $die_step_y]} {
    error "floorplan.tcl: tile $tile_width x $tile_height, margin $die_margin or channel $row_channel off the die steps"
}

# The spine is rounded up to the die step, and the rounding goes to
# the centre channel.
set spine_width    [snap_up [expr {2 * ($spine_strip + $ram_width) + $centre_channel}] $die_step_x]
set centre_width   [expr {$spine_width - 2 * ($spine_strip + $ram_width)}]
set row_pitch      [expr {$tile_height + $row_channel}]
set die_width      [expr {2 * $die_margin + 2 * $tile_width + $spine_width}]
set die_height     [expr {2 * $die_margin + $rows * $tile_height + ($rows - 1) * $row_channel}]
set spine_west     [expr {$die_margin + $tile_width}]
set spine_east     [expr {$spine_west + $spine_width}]
set spine_centre   [expr {($spine_west + $spine_east) / 2.0}]

initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $die_margin $die_margin \
                     [expr {$die_width - $die_margin}] [expr {$die_height - $die_margin}]]

source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# ------------------------------------------------------------------
# Tiles
# ------------------------------------------------------------------

# Tile t serves patch t in row t / 2, the even ones in the west column
# (R0) and the odd ones in the east column (MY, pins facing west).
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tile_master} continue
    if {![regexp {u_tile_(\d+)$} [$inst getName] -> patch]} {
        error "floorplan.tcl: tile [$inst getName] has no patch number"
    }
    dict set tiles $patch $inst
}
if {[dict size $tiles] != 2 * $rows} { error "floorplan.tcl: [dict size $tiles] tiles, not [expr {2 * $rows}]" }

set placement [open $build_dir/reports/floorplan.txt w]
puts $placement [format "%-24s %-20s %-6s %10s %10s" instance master orient x_um y_um]
proc record {inst} {
    set box [$inst getBBox]
    puts $::placement [format "%-24s %-20s %-6s %10.3f %10.3f" [$inst getName] \
        [[$inst getMaster] getName] [$inst getOrient] [um [$box xMin]] [um [$box yMin]]]
}

dict for {patch inst} $tiles {
    set row [expr {$patch / 2}]
    set y [expr {$die_margin + $row * $row_pitch}]
    if {$patch % 2 == 0} {
        place_macro -macro_name [$inst getName] -location [list $die_margin $y] -orientation R0 -exact
    } else {
        place_macro -macro_name [$inst getName] -location [list $spine_east $y] -orientation MY -exact
    }
    $inst setPlacementStatus FIRM
    record $inst
}

# ------------------------------------------------------------------
# SRAM pairs
# ------------------------------------------------------------------

# Each macro's read data pins line up with the tile's rd_data pins:
# macro 1 stands above the tile's middle and macro 0, flipped, below
# it, so bit 0 of both sits nearest the middle. The west pair faces
# west (R0, MX), the east pair east (MY, R180).
proc pin_centre_y {master pin} {
    set box [[lindex [[$master findMTerm $pin] getMPins] 0] getGeometry]
    set shape [lindex $box 0]
    return [expr {([$shape yMin] + [$shape yMax]) / 2.0 / $::micron}]
}
set tile_pin_0 [pin_centre_y $tile_cell {rd_data_0[0]}]
set tile_pin_1 [pin_centre_y $tile_cell {rd_data_1[0]}]
set ram_pin    [pin_centre_y $ram_cell {rdata_out[0]}]

set ram_west_x [expr {$spine_west + $spine_strip}]
set ram_east_x [expr {$spine_east - $spine_strip - $ram_width}]
set rams 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $ram_master} continue
    if {![regexp {u_ram_p(\d+)_m(\d+)} [$inst getName] -> patch macro]} {
        error "floorplan.tcl: macro [$inst getName] has no patch and macro number"
    }
    set tile_y [um [[[dict get $tiles $patch] getBBox] yMin]]
    if {$macro == 1} {
        set y [expr {$tile_y + $tile_pin_1 - $ram_pin}]
    } else {
        set y [expr {$tile_y + $tile_pin_0 - ($ram_height - $ram_pin)}]
    }
    set orient [lindex {{MX R0} {R180 MY}} [expr {$patch % 2}] $macro]
    set x [expr {$patch % 2 ? $ram_east_x : $ram_west_x}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    record $inst
    incr rams
}
if {$rams != 4 * $rows} { error "floorplan.tcl: $rams SRAM macros, not [expr {4 * $rows}]" }

# Every read data bit must leave its macro on the M4 track of the
# tile pin that takes it.
proc iterm_centre_y {inst pin} {
    set box [[$inst findITerm $pin] getBBox]
    return [expr {([$box yMin] + [$box yMax]) / 2}]
}
set misaligned 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $ram_master} continue
    regexp {u_ram_p(\d+)_m(\d+)} [$inst getName] -> patch macro
    set tile [dict get $tiles $patch]
    for {set bit 0} {$bit < 64} {incr bit} {
        set offset [expr {[iterm_centre_y $inst "rdata_out\[$bit\]"] - [iterm_centre_y $tile "rd_data_$macro\[$bit\]"]}]
        if {$offset != 0} { incr misaligned }
    }
}
puts $placement "\nread data pins off their tile pin's track: $misaligned"
close $placement
if {$misaligned} { error "floorplan.tcl: $misaligned read data pins off their tile pin's track" }

# ------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------

set core [$block getCoreArea]
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {$name eq $ram_master} {
        set halo $ram_halo
    } elseif {$name eq $tile_master} {
        set halo $tile_halo
    } else {
        continue
    }
    set box [$inst getBBox]
    set margin [expr {round($halo * $micron)}]
    odb::dbBlockage_create $block \
        [expr {max([$box xMin] - $margin, [$core xMin])}] [expr {max([$box yMin] - $margin, [$core yMin])}] \
        [expr {min([$box xMax] + $margin, [$core xMax])}] [expr {min([$box yMax] + $margin, [$core yMax])}]
}

set outline [open $build_dir/reports/outline.txt w]
puts $outline [format "%-22s %10.3f x %.3f" die_um $die_width $die_height]
puts $outline [format "%-22s %10.3f x %.3f" tile_um $tile_width $tile_height]
puts $outline [format "%-22s %10.3f" spine_um $spine_width]
puts $outline [format "%-22s %10.3f" strip_um $spine_strip]
puts $outline [format "%-22s %10.3f" centre_channel_um $centre_width]
puts $outline [format "%-22s %10.3f" row_channel_um $row_channel]
puts $outline [format "%-22s %10.3f" row_pitch_um $row_pitch]
close $outline

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

source flow/top/pins.tcl

# ------------------------------------------------------------------
# Taps and power grid
# ------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $ram_halo -halo_width_y $ram_halo
source flow/top/pdn.tcl
source flow/top/bumps.tcl

write_db $build_dir/2_floorplan.odb
