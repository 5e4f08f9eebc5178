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

# ------------------------------------------------------------------
# Tile port registers from the tile's port clock table
# ------------------------------------------------------------------

# The tile's views stage writes the mean arrival of its port registers
# from its clock pin, by the pin's slew, at SS without derates.
proc tile_port_insertion {slew} {
    if {![info exists ::tile_port_table]} {
        set handle [open $::env(TILE_PORT_CLOCK)]
        set slews {}
        set means {}
        while {[gets $handle line] >= 0} {
            if {[regexp {^\s*#} $line] || ![regexp {^\s*([0-9.]+)\s+([0-9.]+)} $line -> x y]} continue
            lappend slews $x
            lappend means $y
        }
        close $handle
        if {[llength $slews] < 2} { error "clock_sinks.tcl: no slew table in $::env(TILE_PORT_CLOCK)" }
        set ::tile_port_table [list $slews $means]
    }
    lassign $::tile_port_table slews means
    return [interpolate $slews $means $slew]
}

# Clock arrival of a tile's port registers, from its clock pin.
proc tile_port_arrival {patch} {
    set tile [dict get $::tiles $patch]
    return [expr {[clock_arrival $tile core_clk max] + [tile_port_insertion [clock_slew $tile core_clk max]]}]
}

proc facing_registers {row} {
    set facing {}
    foreach patch [list [expr {2 * $row}] [expr {2 * $row + 1}]] {
        lappend facing {*}[boundary_registers [dict get $::tiles $patch] {core_clk scan_en test_mode}]
    }
    return [lsort -unique $facing]
}

# ------------------------------------------------------------------
# Leaves of a tree
# ------------------------------------------------------------------

# Nets of a tree that clock registers directly, below any buffer and
# above any clock gate.
proc ungated_leaves {root} {
    set leaves {}
    set nets [list $root]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        set registers 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[string match BUF* [$master getName]]} {
                lappend nets [[[$iterm getInst] findITerm Y] getNet]
            } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
                incr registers
            }
        }
        if {$registers} { lappend leaves $net }
    }
    return $leaves
}

# Leaves of a facing tree brought to the tree's mean arrival: a leaf
# more than half a stage early gets a delay stage, and every leaf
# buffer is then sized to the master that leaves it nearest the mean.
# The tree builder left the leaves of one facing tree up to 19 ps
# apart on the routes, each within 1 ps. Returns the spread of the
# leaves' mean arrivals before and after.
proc balance_leaves {root} {
    set leaves {}
    set all_sinks {}
    foreach net [ungated_leaves [[$root findITerm Y] getNet]] {
        set driver [[$net getFirstOutput] getInst]
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[$master isSequential] && [$master getType] ne "BLOCK"} { lappend sinks [$iterm getInst] }
        }
        if {$driver eq $root || ![llength $sinks]} continue
        lappend leaves [list $driver $sinks]
        lappend all_sinks {*}$sinks
    }
    set before [leaf_spread $leaves]
    set target [sink_mean $all_sinks]
    foreach leaf $leaves {
        lassign $leaf driver sinks
        if {[sink_mean $sinks] - $target < -$::stage_delay / 2} { delay_ahead $driver }
        size_to_gap $driver $::tile_feed_sizes \
            [list apply {{sinks target} {expr {[sink_mean $sinks] - $target}}} $sinks $target]
    }
    return [list $before [leaf_spread $leaves]]
}

proc leaf_spread {leaves} {
    set means [lmap leaf $leaves {sink_mean [lindex $leaf 1]}]
    return [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]
}

# ------------------------------------------------------------------
# Facing trees matched to the tiles
# ------------------------------------------------------------------

# The spine registers that face a row's tiles have a tree of their own
# (clk_facing_ROW), matched to the tiles' port registers. Its leaves
# are first brought together, then whole delay stages go in ahead of
# the facing root where the tree is early, or ahead of both tile feeds
# where it is late, until the gap is within half a stage or has
# changed sign. The facing root and then each tile feed are sized to
# the master that leaves the least gap, which matches in steps of a
# few ps. Returns the facing registers and the stages and gaps.
proc match_row {row} {
    set patches [list [expr {2 * $row}] [expr {2 * $row + 1}]]
    set facing [facing_registers $row]
    set root [$::block findInst clk_facing_$row]
    set feeds [lmap patch $patches {$::block findInst clk_tile_$patch}]
    lassign [balance_leaves $root] leaves_before leaves_after
    puts [format "clock_sinks: facing tree %d leaves from %.1f to %.1f ps apart" $row $leaves_before $leaves_after]
    set row_stages 0
    set tile_stages 0
    set first_sign 0
    while {$row_stages + $tile_stages < 20} {
        set target [mean [lmap patch $patches {tile_port_arrival $patch}]]
        set gap [expr {[sink_mean $facing] - $target}]
        if {abs($gap) <= $::stage_delay / 2} break

        # A tile stage moves the tiles' latest registers, which the
        # insertion limit binds, so a late facing tree within a whole
        # stage is left to the sizing.
        if {$gap > 0 && $gap <= $::stage_delay} break

        # Stages go on one side only: a stage placed on the routes can
        # overshoot, and the sizing below takes what is left.
        set sign [expr {$gap < 0 ? -1 : 1}]
        if {$first_sign == 0} { set first_sign $sign }
        if {$sign != $first_sign} break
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
    size_to_gap $root $::facing_root_sizes \
        [list apply {{facing patches} {expr {[sink_mean $facing] - [mean [lmap patch $patches {tile_port_arrival $patch}]]}}} \
            $facing $patches]
    set gaps {}
    foreach patch $patches feed $feeds {
        lappend gaps [size_to_gap $feed $::tile_feed_sizes \
            [list apply {{facing patch} {expr {[sink_mean $facing] - [tile_port_arrival $patch]}}} $facing $patch]]
    }
    return [list $facing $row_stages $tile_stages $gaps]
}

# Sizes a clock buffer to the master among those given that brings the
# gap nearest zero, and returns that gap.
proc size_to_gap {inst masters gap_command} {
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set best_master [[$inst getMaster] getName]
    set best_gap [{*}$gap_command]
    foreach name $masters {
        $inst swapMaster [$::db findMaster $name]
        set gap [{*}$gap_command]
        if {abs($gap) < abs($best_gap)} {
            set best_gap $gap
            set best_master $name
        }
    }
    $inst swapMaster [$::db findMaster $best_master]
    estimate_parasitics $::clock_estimate
    $inst setDoNotTouch $held
    set gap [{*}$gap_command]
    puts [format "clock_sinks: %s as %s, %.1f ps off" [$inst getName] $best_master $gap]
    return $gap
}
