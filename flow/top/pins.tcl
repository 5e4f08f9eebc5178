# ==================================================================
# pins.tcl
# Beamformer top pins on the south and north edges
# ==================================================================

# Each clock sits on the spine's centre line, with its bus split on
# either side of it. The element bus, the core reset and the test
# inputs enter at the south end beside the input stage and the
# sequencer. The sample bus, the command stream and the scan outputs
# leave at the north end, with the command receiver and the output
# stage. scan_in[19] feeds the cmd_clk chain, which lives in the north.
set track_offset 0.012
set track_pitch  0.048
set centre_x [expr {$track_offset + $track_pitch * round(($spine_centre - $track_offset) / $track_pitch)}]
set placed 0
set lowest_x  $centre_x
set highest_x $centre_x

proc ports {pattern} {
    return [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
}

# Places names one pitch apart from x outward in direction (-1 west,
# +1 east) and returns the next free x.
proc place_run {names x direction y} {
    foreach name $names {
        place_pin -pin_name $name -layer $::pin_layer -location [list $x $y] \
            -pin_size [list $::pin_width $::pin_length] -force_to_die_boundary
        set ::lowest_x  [expr {min($::lowest_x, $x)}]
        set ::highest_x [expr {max($::highest_x, $x)}]
        set x [expr {$x + $direction * $::pin_pitch}]
        incr ::placed
    }
    return [expr {$x + $direction * ($::group_gap - $::pin_pitch)}]
}

# ------------------------------------------------------------------
# South edge
# ------------------------------------------------------------------

set south_y [expr {$pin_length / 2.0}]
place_pin -pin_name core_clk -layer $pin_layer -location [list $centre_x $south_y] \
    -pin_size [list $pin_width $pin_length] -force_to_die_boundary
incr placed

set elem_data [ports {elem_data*}]
set west [expr {$centre_x - $group_gap}]
set east [expr {$centre_x + $group_gap}]
set west [place_run [lrange $elem_data 0 31] $west -1 $south_y]
set east [place_run [lrange $elem_data 32 end] $east 1 $south_y]
set east [place_run [concat [ports {elem_patch*}] [ports elem_line]] $east 1 $south_y]
set west [place_run {core_rst_n scan_en test_mode} $west -1 $south_y]
set east [place_run [lrange [ports {scan_in*}] 0 end-1] $east 1 $south_y]

# ------------------------------------------------------------------
# North edge
# ------------------------------------------------------------------

set north_y [expr {$die_height - $pin_length / 2.0}]
place_pin -pin_name cmd_clk -layer $pin_layer -location [list $centre_x $north_y] \
    -pin_size [list $pin_width $pin_length] -force_to_die_boundary
incr placed

set west [expr {$centre_x - $group_gap}]
set east [expr {$centre_x + $group_gap}]
set west [place_run [concat [ports smp_valid] [ports {smp_tag*}] [ports {smp_data*}]] $west -1 $north_y]
set east [place_run [concat [ports cmd_valid] [ports {cmd_data*}] [ports cmd_rst_n]] $east 1 $north_y]
set west [place_run [ports {scan_out*}] $west -1 $north_y]
set east [place_run [lrange [ports {scan_in*}] end end] $east 1 $north_y]

set port_count [llength [get_ports *]]
if {$placed != $port_count || $lowest_x < 0 || $highest_x > $die_width} {
    error "pins.tcl: $placed of $port_count pins placed, from x $lowest_x to $highest_x on a die $die_width wide"
}
