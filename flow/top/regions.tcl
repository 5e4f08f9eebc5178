# ==================================================================
# regions.tcl
# Top cell area by floorplan region and cell class
# ==================================================================

# DB (a top database) and OUT (the report) come from the environment.
read_db $::env(DB)
set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::micron}] }

# ------------------------------------------------------------------
# Outline from the tiles and macros
# ------------------------------------------------------------------

set tile_boxes {}
set ram_boxes  {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set box [$inst getBBox]
    set corners [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    if {[regexp {u_tile_\d+$} [$inst getName]]} {
        lappend tile_boxes $corners
    } else {
        lappend ram_boxes $corners
    }
}
if {[llength $tile_boxes] != 8 || [llength $ram_boxes] != 16} {
    error "regions.tcl: [llength $tile_boxes] tiles and [llength $ram_boxes] macros, not 8 and 16"
}

proc column {boxes index} { return [lmap box $boxes {lindex $box $index}] }
proc least {values} { return [tcl::mathfunc::min {*}$values] }
proc most  {values} { return [tcl::mathfunc::max {*}$values] }

set die [$block getDieArea]
set die_x [um [$die xMax]]
set die_y [um [$die yMax]]
set tile_x0 [least [column $tile_boxes 0]]
set tile_x1 [most  [column $tile_boxes 2]]
set tile_y0 [least [column $tile_boxes 1]]
set tile_y1 [most  [column $tile_boxes 3]]
set spine_x0 [most  [lmap box $tile_boxes {expr {[lindex $box 0] == $tile_x0 ? [lindex $box 2] : 0}}]]
set spine_x1 [least [lmap box $tile_boxes {expr {[lindex $box 0] > $tile_x0 ? [lindex $box 0] : 1e9}}]]
set ram_west {}
set ram_east {}
foreach box $ram_boxes {
    if {[lindex $box 0] < ($spine_x0 + $spine_x1) / 2} { lappend ram_west $box } else { lappend ram_east $box }
}
set ram_west_x0 [least [column $ram_west 0]]
set ram_west_x1 [most  [column $ram_west 2]]
set ram_east_x0 [least [column $ram_east 0]]
set ram_east_x1 [most  [column $ram_east 2]]
set row_y0 [lsort -real -unique [column $tile_boxes 1]]
set row_y1 [lsort -real -unique [column $tile_boxes 3]]

# ------------------------------------------------------------------
# Regions
# ------------------------------------------------------------------

# A row channel lies between two tiles of a column, the spine's parts
# run the die's full height inside the margins.
proc region_of {x y} {
    global tile_x0 tile_x1 tile_y0 tile_y1 spine_x0 spine_x1 row_y0 row_y1
    global ram_west_x0 ram_west_x1 ram_east_x0 ram_east_x1
    if {$x < $tile_x0 || $x >= $tile_x1 || $y < $tile_y0 || $y >= $tile_y1} { return margin }
    if {$x < $spine_x0 || $x >= $spine_x1} {
        foreach y0 [lrange $row_y0 1 end] y1 [lrange $row_y1 0 end-1] {
            if {$y >= $y1 && $y < $y0} { return row_channel }
        }
        return tile
    }
    if {$x < $ram_west_x0} { return strip_west }
    if {$x < $ram_west_x1} { return ram_column_west }
    if {$x < $ram_east_x0} { return centre_channel }
    if {$x < $ram_east_x1} { return ram_column_east }
    return strip_east
}

proc region_area {region} {
    global die_x die_y tile_x0 tile_x1 tile_y0 tile_y1 spine_x0 spine_x1 row_y0 row_y1
    global ram_west_x0 ram_west_x1 ram_east_x0 ram_east_x1
    set height [expr {$tile_y1 - $tile_y0}]
    switch -- $region {
        margin          { return [expr {$die_x * $die_y - ($tile_x1 - $tile_x0) * $height}] }
        row_channel     {
            set gaps [tcl::mathop::+ {*}[lmap y0 [lrange $row_y0 1 end] y1 [lrange $row_y1 0 end-1] {expr {$y0 - $y1}}]]
            return [expr {$gaps * ($tile_x1 - $tile_x0 - ($spine_x1 - $spine_x0))}]
        }
        strip_west      { return [expr {($ram_west_x0 - $spine_x0) * $height}] }
        ram_column_west { return [expr {($ram_west_x1 - $ram_west_x0) * $height}] }
        centre_channel  { return [expr {($ram_east_x0 - $ram_west_x1) * $height}] }
        ram_column_east { return [expr {($ram_east_x1 - $ram_east_x0) * $height}] }
        strip_east      { return [expr {($spine_x1 - $ram_east_x1) * $height}] }
    }
}

proc macro_area {region} {
    if {$region eq "ram_column_west" || $region eq "ram_column_east"} {
        set boxes [expr {$region eq "ram_column_west" ? $::ram_west : $::ram_east}]
        return [tcl::mathop::+ {*}[lmap box $boxes {expr {([lindex $box 2] - [lindex $box 0]) * ([lindex $box 3] - [lindex $box 1])}}]]
    }
    return 0.0
}

# ------------------------------------------------------------------
# Cell classes
# ------------------------------------------------------------------

proc class_of {name master} {
    switch -glob -- $master {
        TAPCELL* { return tap }
        FILLER* - DECAP* { return fill }
    }
    switch -glob -- $name {
        spare_*                      { return spare }
        hold*                        { return hold }
        clkbuf* - clk_* - *clk_buf* { return clock }
        rebuffer* - load_slew* - split* - input* - output* - wire* { return repeater }
    }
    switch -glob -- $master {
        HB*      { return hold }
        ICG*     { return clock_gate }
        DFF* - SDF* - DHL* - DLL* - ASYNC* { return flop }
        BUF* - INV* { return buffer }
    }
    return logic
}

set classes {flop clock_gate logic buffer repeater hold clock spare tap fill}
set regions {margin row_channel strip_west ram_column_west centre_channel ram_column_east strip_east}
foreach region [concat $regions tile] {
    dict set count $region {}
    dict set area $region 0.0
    foreach class $classes { dict set count $region $class 0 }
}

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set box [$inst getBBox]
    set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
    set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
    set region [region_of $x $y]
    set class [class_of [$inst getName] [$master getName]]
    dict set count $region $class [expr {[dict get $count $region $class] + 1}]
    if {$class ne "fill"} {
        dict set area $region [expr {[dict get $area $region] + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
if {[tcl::mathop::+ {*}[dict values [dict get $count tile]]]} {
    error "regions.tcl: standard cells over a tile"
}

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

set out [open $::env(OUT) w]
puts $out "# Written by flow/top/regions.tcl from $::env(DB)"
puts $out [format "# die %.3f x %.3f um, spine %.3f to %.3f um, macro columns %.3f-%.3f and %.3f-%.3f um" \
    $die_x $die_y $spine_x0 $spine_x1 $ram_west_x0 $ram_west_x1 $ram_east_x0 $ram_east_x1]
puts $out [format "%-16s %9s %9s %9s %7s %s" region area_um2 free_um2 cells_um2 density \
    [join [lmap class $classes {format %6s [string range $class 0 5]}] " "]]
foreach region $regions {
    set total [region_area $region]
    set free [expr {$total - [macro_area $region]}]
    set cells [dict get $area $region]
    puts $out [format "%-16s %9.1f %9.1f %9.1f %7.3f %s" $region $total $free $cells [expr {$cells / $free}] \
        [join [lmap class $classes {format %6d [dict get $count $region $class]}] " "]]
}
close $out
