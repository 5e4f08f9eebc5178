# ==================================================================
# spares.tcl
# Spare cell groups for metal-only changes
# ==================================================================

# Each group is drawn as a small block of cells at a site that the
# level's placement stage finds by query. Every data input is tied low
# by the group's own tie cells, outputs stay open, and the cells and tie
# nets are kept from optimization. The flop's clock pin joins the clock
# net, because a tied clock pin leaves a register that the timer counts
# as unclocked. The tree builder must be free to move it, so the flop is
# the one cell of a group that is not held.

proc spare_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { error "spares.tcl: no master $name" }
    return $master
}

# Inputs of a master, in pin order
proc spare_inputs {master} {
    set pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] eq "INPUT"} { lappend pins [$mterm getName] }
    }
    return $pins
}

# Group NAME at (X, Y) in um, lower left, in rows of $spare_row_width.
# GROUP, if not empty, is the fence group that the site lies in.
proc spare_group {name x y clock {group ""}} {
    global spare_cells spare_tie_cell spare_tie_fanout spare_row_width
    set block  [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set site_height [expr {round(0.27 * $micron)}]
    set row_width   [expr {round($spare_row_width * $micron)}]

    # Tie cells, enough for every input of the group
    set masters {}
    set input_count 0
    foreach {cell count} $spare_cells {
        for {set copy 0} {$copy < $count} {incr copy} {
            set master [spare_master $cell]
            lappend masters $master
            incr input_count [llength [lsearch -all -inline -not [spare_inputs $master] CLK]]
        }
    }
    set tie_count [expr {($input_count + $spare_tie_fanout - 1) / $spare_tie_fanout}]
    set tie_master [spare_master $spare_tie_cell]
    set tie_output [lindex [lmap mterm [$tie_master getMTerms] {
        expr {[$mterm getIoType] eq "OUTPUT" ? [$mterm getName] : [continue]}
    }] 0]

    set instances {}
    set tie_nets {}
    for {set tie 0} {$tie < $tie_count} {incr tie} {
        set inst [odb::dbInst_create $block $tie_master ${name}_tie_$tie]
        set net  [odb::dbNet_create $block ${name}_low_$tie]
        [$inst findITerm $tie_output] connect $net
        lappend instances $inst
        lappend tie_nets $net
    }

    # Logic cells, each input on the next tie net with room
    set index 0
    set loads 0
    foreach master $masters {
        set inst [odb::dbInst_create $block $master ${name}_$index]
        foreach pin [spare_inputs $master] {
            if {$pin eq "CLK"} {
                [$inst findITerm $pin] connect $clock
                continue
            }
            [$inst findITerm $pin] connect [lindex $tie_nets [expr {$loads / $spare_tie_fanout}]]
            incr loads
        }
        lappend instances $inst
        incr index
    }

    # Rows of cells from the site up, the tie cells first
    set x0 [expr {round($x * $micron)}]
    set cursor_x $x0
    set cursor_y [expr {round($y * $micron)}]
    foreach inst $instances {
        set width [[$inst getMaster] getWidth]
        if {$cursor_x + $width > $x0 + $row_width} {
            set cursor_x $x0
            incr cursor_y $site_height
        }
        $inst setLocation $cursor_x $cursor_y
        $inst setPlacementStatus PLACED
        if {![[$inst getMaster] isSequential]} { $inst setDoNotTouch 1 }
        if {$group ne ""} { $group addInst $inst }
        incr cursor_x $width
    }
    foreach net $tie_nets { $net setDoNotTouch 1 }
    return [llength $instances]
}

# Every group in SITES ({name x y group clock} each, the last two
# optional), its flop on the net of its clock port or of CLOCK, and the
# supplies of its cells
proc place_spares {sites clock} {
    set block [ord::get_db_block]
    set count 0
    foreach site $sites {
        lassign $site name x y group port
        if {$port eq ""} { set port $clock }
        incr count [spare_group $name $x $y [[$block findBTerm $port] getNet] $group]
    }
    global_connect
    puts "spares: [llength $sites] groups, $count cells"
    return $count
}

# Once legal, the groups stay where they are: later legalisations and
# repairs move other cells around them, and their tie nets keep the
# routes of the first detailed route.
proc fix_spares {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match spare_* [$inst getName]]} continue
        $inst setPlacementStatus FIRM
        incr count
    }
    puts "spares: $count cells fixed in place"
}

