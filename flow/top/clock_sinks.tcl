# ==================================================================
# clock_sinks.tcl
# Port, boundary and tile clock figures of the top
# ==================================================================

# Registers reached from a net through the buffers and inverters that
# repair puts on the way, forward to loads or back to the driver.
proc traced_registers {net forward} {
    set found {}
    set seen {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {$forward == [$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master getType] eq "BLOCK"} continue
            if {[$master isSequential]} {
                dict set found [$inst getName] $inst
                continue
            }
            if {![regexp {^(BUF|INV|HB)} [$master getName]]} continue
            foreach other [$inst getITerms] {
                if {[$other isOutputSignal] == $forward && [[$other getMTerm] getSigType] eq "SIGNAL"} {
                    lappend nets [$other getNet]
                }
            }
        }
    }
    return [dict values $found]
}

# Registers behind the ports that match the patterns.
proc port_registers {block patterns} {
    set found {}
    foreach bterm [$block getBTerms] {
        set matched 0
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} { set matched 1 }
        }
        if {!$matched} continue
        set forward [expr {[$bterm getIoType] eq "INPUT"}]
        foreach inst [traced_registers [$bterm getNet] $forward] { dict set found [$inst getName] $inst }
    }
    return [dict values $found]
}

# Spine registers that face one tile, across its signal pins.
proc boundary_registers {tile skip} {
    set found {}
    foreach iterm [$tile getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        if {[[$iterm getMTerm] getName] in $skip} continue
        set forward [$iterm isOutputSignal]
        foreach inst [traced_registers [$iterm getNet] $forward] { dict set found [$inst getName] $inst }
    }
    return [dict values $found]
}

# ------------------------------------------------------------------
# Tile insertion from its timing view
# ------------------------------------------------------------------

# The view gives the earliest and the latest register's clock path as
# tables of the clock pin's slew; each is read at the slew given.
proc liberty_tree_paths {file slew} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    set result {}
    foreach kind {min max} {
        set start [string first "timing_type : ${kind}_clock_tree_path" $text]
        if {$start < 0} { error "clock_sinks.tcl: no ${kind}_clock_tree_path in $file" }
        set rest [string range $text $start end]
        regexp {cell_rise\((\w+)\)[^"]*"([^"]+)"} $rest -> template values
        set table [string range $text [string first "lu_table_template($template)" $text] end]
        regexp {index_1\("([^"]+)"\)} $table -> index
        dict set result $kind [interpolate [split $index ,] [split $values ,] $slew]
    }
    return $result
}

proc interpolate {xs ys x} {
    if {$x <= [lindex $xs 0]} { return [lindex $ys 0] }
    for {set i 1} {$i < [llength $xs]} {incr i} {
        set x1 [lindex $xs $i]
        if {$x <= $x1} {
            set x0 [lindex $xs [expr {$i - 1}]]
            set y0 [lindex $ys [expr {$i - 1}]]
            set y1 [lindex $ys $i]
            return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
        }
    }
    return [lindex $ys end]
}

# ------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------

proc sta_pin {inst pin} {
    set name "[string map {\\ \\\\ [ \\[ ] \\]} [$inst getName]]/$pin"
    return [get_pins $name]
}

# Rising clock arrival at a pin: the latest is the slow corner's, the
# earliest the fast corner's.
proc clock_arrival {inst pin side} {
    return [get_property [sta_pin $inst $pin] arrival_${side}_rise]
}

proc clock_slew {inst pin side} {
    return [get_property [sta_pin $inst $pin] slew_${side}_rise]
}

proc mean {values} {
    if {![llength $values]} { return 0.0 }
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# ------------------------------------------------------------------
# Delays to targets
# ------------------------------------------------------------------

# Needs $tiles, $block, $delay_buffer, $delay_count, $delay_limit,
# $stage_delay and $clock_estimate (-placement or -global_routing).
proc delay_ahead {inst} {
    if {$::delay_count >= $::delay_limit} { error "clock_sinks.tcl: over $::delay_limit delay buffers, ahead of [$inst getName]" }
    set box [[$inst findITerm A] getBBox]
    set name "[$inst getName]_delay"
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set buffer [insert_buffer -buffer_cell $::delay_buffer -load_pins [sta_pin $inst A] \
        -location [list [expr {double([$box xMin]) / $micron}] [expr {double([$box yMin]) / $micron}]] \
        -buffer_name $name -net_name $name]
    $inst setDoNotTouch $held
    incr ::delay_count
    estimate_parasitics $::clock_estimate
}

proc tile_pin_mean {patches} {
    return [mean [lmap patch $patches {clock_arrival [dict get $::tiles $patch] core_clk max}]]
}

proc sink_mean {insts} {
    return [mean [lmap inst $insts {clock_arrival $inst CLK max}]]
}

# The spine registers that face a row's tiles are matched to the
# tiles' own port registers, which the tile's slow view places at the
# middle of its earliest and latest clock paths. Where the row tree
# comes early, delay buffers go in ahead of its root; where it comes
# late, ahead of each of the row's two tile feeds. Returns the facing
# registers, the tile's insertion and the stages on either side.
proc match_row {row} {
    set patches [list [expr {2 * $row}] [expr {2 * $row + 1}]]
    set facing {}
    foreach patch $patches {
        lappend facing {*}[boundary_registers [dict get $::tiles $patch] {core_clk scan_en test_mode}]
    }
    set facing [lsort -unique $facing]
    set slew [clock_slew [dict get $::tiles [lindex $patches 0]] core_clk max]
    set paths [liberty_tree_paths $::env(TILE_LIB) $slew]
    set inside [expr {([dict get $paths min] + [dict get $paths max]) / 2.0}]
    set root [$::block findInst clk_local_$row]
    set feeds [lmap patch $patches {$::block findInst clk_tile_$patch}]
    set row_stages 0
    set tile_stages 0
    while {$row_stages + $tile_stages < 20} {
        set gap [expr {[sink_mean $facing] - [tile_pin_mean $patches] - $inside}]
        if {abs($gap) <= $::stage_delay / 2} break
        if {$gap < 0} {
            set before [sink_mean $facing]
            delay_ahead $root
            set ::stage_delay [expr {[sink_mean $facing] - $before}]
            incr row_stages
        } else {
            set before [tile_pin_mean $patches]
            foreach feed $feeds { delay_ahead $feed }
            set ::stage_delay [expr {[tile_pin_mean $patches] - $before}]
            incr tile_stages
        }
    }
    return [list $facing $inside $row_stages $tile_stages]
}
