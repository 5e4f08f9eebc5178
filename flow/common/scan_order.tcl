# ==================================================================
# scan_order.tcl
# Scan flop order by clock leaf
# ==================================================================

# Leaves in bands, west to east and back in turn.
proc serpentine {items band x_index y_index} {
    set keyed {}
    foreach item $items {
        set row [expr {int([lindex $item $y_index] / $band)}]
        set x [lindex $item $x_index]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $item]
    }
    set keyed [lsort -integer -index 1 $keyed]
    return [lmap entry [lsort -integer -index 0 $keyed] { lindex $entry 2 }]
}

# Within a leaf each next flop is the nearest one left, starting from
# the one nearest the end of the leaf before.
proc nearest_order {entries x y} {
    set order {}
    while {[llength $entries]} {
        set best 0
        set best_distance Inf
        for {set index 0} {$index < [llength $entries]} {incr index} {
            lassign [lindex $entries $index] entry_x entry_y
            set distance [expr {abs($entry_x - $x) + abs($entry_y - $y)}]
            if {$distance < $best_distance} { set best $index; set best_distance $distance }
        }
        set entry [lindex $entries $best]
        set entries [lreplace $entries $best $best]
        lassign $entry x y
        lappend order $entry
    }
    return $order
}
