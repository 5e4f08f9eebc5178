# ==================================================================
# pins.tcl
# Patch tile pins on the spine edge
# ==================================================================

# The read data sit at the middle of the edge, where the pair's read
# ports face each other (macro 0 mirrored below the middle, macro 1
# above), at the macros' own bit pitch and with bit 0 nearest the
# middle. The clock pin sits between them. Going south from there are
# the read address and the sequencer and configuration inputs, going
# north the beam samples and the test pins, in the order of the data
# flow along the spine.
set south_groups {{rd_addr_1*} {rd_addr_0*} {rd_en} {cfg_data*} {cfg_addr*} {cfg_write}
                  {seq_slot*} {seq_wait*} {seq_start} {seq_arm} {seq_block*} {seq_frame} {seq_reset}}
set north_groups {{out_valid} {out_beam*} {out_data*} {scan_en} {scan_in*} {scan_out*}}

set track_offset 0.012
set track_pitch  0.048
set pin_x  [expr {$die_width - $pin_length / 2.0}]
set middle [expr {$track_offset + $track_pitch * round(($die_height / 2.0 - $track_offset) / $track_pitch)}]
set placed 0

# ------------------------------------------------------------------
# Clock and read data
# ------------------------------------------------------------------

place_pin -pin_name core_clk -layer $pin_layer -location [list $pin_x $middle] \
    -pin_size [list $pin_length 0.024] -force_to_die_boundary
incr placed

set south_y [expr {$middle - $group_gap}]
set north_y [expr {$middle + $group_gap}]
foreach port [lsort -dictionary [lmap port [get_ports {rd_data_0*}] {get_full_name $port}]] {
    place_pin -pin_name $port -layer $pin_layer -location [list $pin_x $south_y] \
        -pin_size [list $pin_length 0.024] -force_to_die_boundary
    set south_y [expr {$south_y - $read_pin_pitch}]
    incr placed
}
foreach port [lsort -dictionary [lmap port [get_ports {rd_data_1*}] {get_full_name $port}]] {
    place_pin -pin_name $port -layer $pin_layer -location [list $pin_x $north_y] \
        -pin_size [list $pin_length 0.024] -force_to_die_boundary
    set north_y [expr {$north_y + $read_pin_pitch}]
    incr placed
}

# ------------------------------------------------------------------
# Other groups
# ------------------------------------------------------------------

foreach pattern $south_groups {
    set south_y [expr {$south_y - $group_gap}]
    foreach port [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]] {
        place_pin -pin_name $port -layer $pin_layer -location [list $pin_x $south_y] \
            -pin_size [list $pin_length 0.024] -force_to_die_boundary
        set south_y [expr {$south_y - $pin_pitch}]
        incr placed
    }
}
foreach pattern $north_groups {
    set north_y [expr {$north_y + $group_gap}]
    foreach port [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]] {
        place_pin -pin_name $port -layer $pin_layer -location [list $pin_x $north_y] \
            -pin_size [list $pin_length 0.024] -force_to_die_boundary
        set north_y [expr {$north_y + $pin_pitch}]
        incr placed
    }
}

set ports [llength [get_ports *]]
if {$placed != $ports || $south_y < 0 || $north_y > $die_height} {
    error "pins.tcl: $placed of $ports pins placed, from y $south_y to $north_y on a die $die_height high"
}
