# ==================================================================
# groups.tcl
# Unnamed cells drawn into the fenced groups
# ==================================================================

# The placer keeps every cell that is not a member out of a fence, so
# an unnamed cell whose grouped neighbours all belong to one group
# joins that group: the inverters on the flops' QN, the logic behind
# them, and the buffers that repair adds between members. Nets of more
# than the fanout given are not counted. Returns the cells joined.
proc group_of {inst fanout} {
    set votes {}

    # A clock buffer joins only the group of every cell it drives. Voted
    # in by its driver alone, a leaf of row 3's facing tree went into a
    # feeder strip 90 um from its registers, which then saw 98 ps of
    # clock slew at TT.
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        foreach other [$net getITerms] {
            if {$other eq $iterm} continue
            set group [[$other getInst] getGroup]
            if {$group eq "NULL"} { return "NULL" }
            dict set votes [$group getName] $group
        }
        return [expr {[dict size $votes] == 1 ? [lindex [dict values $votes] 0] : "NULL"}]
    }

    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] > $fanout} continue
        foreach other [$net getITerms] {
            set group [[$other getInst] getGroup]
            if {$group ne "NULL"} { dict set votes [$group getName] $group }
        }
    }
    return [expr {[dict size $votes] == 1 ? [lindex [dict values $votes] 0] : "NULL"}]
}

proc join_groups {block passes fanout} {
    set joined 0
    for {set pass 0} {$pass < $passes} {incr pass} {
        set additions {}
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$inst getGroup] ne "NULL" || [$master getType] ne "CORE" || [$master isSequential]} continue
            set group [group_of $inst $fanout]
            if {$group ne "NULL"} { lappend additions [list $group $inst] }
        }
        foreach item $additions { [lindex $item 0] addInst [lindex $item 1] }
        incr joined [llength $additions]
    }
    return $joined
}
