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
