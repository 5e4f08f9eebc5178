# ==================================================================
# spare_outline.tcl
# Spare groups outlined in the layout pictures
# ==================================================================

# Every group is ringed on the Pad layer, which holds no shape at either
# level, and the picture gives that layer a colour that nothing else in
# it uses. The rings exist only in the picture's session, as a special
# net of the analog type, which no net of either level has, so that
# they stay in view where a picture hides the nets. Display controls
# need the GUI, so the picture is saved from inside it.

set spare_colour "#ff00ff"
set spare_layer  Pad

# Bounding box of every spare group, cells and tie cells, in DBU
proc spare_group_boxes {block} {
    set boxes [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![regexp {^(spare_.+)_tie_\d+$} $name -> group] && ![regexp {^(spare_.+)_\d+$} $name -> group]} continue
        set box [$inst getBBox]
        set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[dict exists $boxes $group]} {
            lassign [dict get $boxes $group] x0 y0 x1 y1
            set corners [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                              [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
        }
        dict set boxes $group $corners
    }
    return $boxes
}

# Picture PATH, WIDTH pixels across the die, after the display
# CONTROLS, triples of control, key and value. A ring three pixels wide
# stands three pixels clear of each group's cells. The GUI starts
# without the user's saved settings, so that the picture is the same
# for everyone.
proc spare_picture {path width controls} {
    global spare_layer spare_colour
    set block [ord::get_db_block]
    set boxes [spare_group_boxes $block]
    if {![dict size $boxes]} { error "spare_outline: no spare cells in [$block getName]" }
    set layer [[[ord::get_db] getTech] findLayer $spare_layer]
    if {$layer eq "NULL"} { error "spare_outline: no layer $spare_layer" }

    # Rings
    set pixel  [expr {double([[$block getDieArea] dx]) / $width}]
    set gap    [expr {round(3 * $pixel)}]
    set stroke [expr {round(3 * $pixel)}]
    set net    [odb::dbNet_create $block spare_outline]
    $net setSpecial
    $net setSigType ANALOG
    set swire  [odb::dbSWire_create $net ROUTED]
    dict for {group corners} $boxes {
        lassign $corners x0 y0 x1 y1
        set inner_x0 [expr {$x0 - $gap}]
        set inner_y0 [expr {$y0 - $gap}]
        set inner_x1 [expr {$x1 + $gap}]
        set inner_y1 [expr {$y1 + $gap}]
        set outer_x0 [expr {$inner_x0 - $stroke}]
        set outer_y0 [expr {$inner_y0 - $stroke}]
        set outer_x1 [expr {$inner_x1 + $stroke}]
        set outer_y1 [expr {$inner_y1 + $stroke}]
        odb::dbSBox_create $swire $layer $outer_x0 $outer_y0 $outer_x1 $inner_y0 STRIPE
        odb::dbSBox_create $swire $layer $outer_x0 $inner_y1 $outer_x1 $outer_y1 STRIPE
        odb::dbSBox_create $swire $layer $outer_x0 $inner_y0 $inner_x0 $inner_y1 STRIPE
        odb::dbSBox_create $swire $layer $inner_x1 $inner_y0 $outer_x1 $inner_y1 STRIPE
    }
    puts "spare_outline: [dict size $boxes] spare groups outlined"

    # Picture
    gui::show [list apply {{layer colour path width controls} {
        foreach {control key value} $controls {
            gui::set_display_controls $control $key $value
        }
        gui::set_display_controls Layers/$layer visible true
        gui::set_display_controls Nets/Analog visible true
        gui::set_display_controls Layers/$layer color $colour
        save_image -width $width $path
    }} $spare_layer $spare_colour $path $width $controls] false false
}
