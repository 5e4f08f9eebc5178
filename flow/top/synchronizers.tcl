# ==================================================================
# synchronizers.tcl
# Synchronizer stages found, placed and clocked together
# ==================================================================

# Every flop of an instance whose name ends in _sync belongs to a
# synchronizer. Its stages are chained QN to D, through the one
# inverter that the QN-only flops need, and through the hold repair's
# cells on cmd_clk. Scan inputs are no part of a chain.
proc sync_flops {block} {
    set groups {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isSequential]} continue
        if {[regexp {^(.*_sync)\.} [$inst getName] -> prefix]} { dict lappend groups $prefix $inst }
    }
    if {![dict size $groups]} { error "synchronizers.tcl: no synchronizer flops found" }
    return $groups
}

# The flop of FLOPS that OUTPUT reaches through single-fanout
# inverters and buffers, and the cells passed on the way
proc sync_next {output flops} {
    set between {}
    set net [$output getNet]
    while {$net ne "NULL"} {
        set loads [lmap iterm [$net getITerms] {
            expr {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI" ? $iterm : [continue]}
        }]
        if {[llength $loads] == 0} break
        foreach iterm $loads {
            if {[$iterm getInst] in $flops && [[$iterm getMTerm] getName] eq "D"} {
                return [list [$iterm getInst] $between]
            }
        }
        if {[llength $loads] != 1} break
        set cell [[lindex $loads 0] getInst]
        set outputs [lmap iterm [$cell getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
        if {[llength $outputs] != 1 || [[$cell getMaster] isSequential]} break
        lappend between $cell
        set net [[lindex $outputs 0] getNet]
    }
    return {}
}

# Chains of stages, first stage first: {prefix stages between}, where
# between holds the cells after each stage but the last.
proc sync_chains {block} {
    set chains {}
    dict for {prefix flops} [sync_flops $block] {
        set next {}
        set fed {}
        foreach flop $flops {
            set found [sync_next [$flop findITerm QN] $flops]
            if {![llength $found]} continue
            dict set next $flop $found
            lappend fed [lindex $found 0]
        }
        foreach flop $flops {
            if {$flop in $fed || ![dict exists $next $flop]} continue
            set stages [list $flop]
            set between {}
            while {[dict exists $next $flop]} {
                lassign [dict get $next $flop] flop cells
                lappend stages $flop
                lappend between $cells
            }
            lappend chains [list $prefix $stages $between]
        }
    }
    set count [llength [concat {*}[lmap chain $chains { lindex $chain 1 }]]]
    set total [llength [concat {*}[dict values [sync_flops $block]]]]
    if {$count != $total} { error "synchronizers.tcl: $count of $total synchronizer flops lie on a chain" }
    return $chains
}

# The receiving clock's port of a flop, through the tree's buffers
proc sync_clock_port {flop} {
    set net [[$flop findITerm CLK] getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inputs [lmap iterm [[$driver getInst] getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {[llength $inputs] != 1} break
        set net [[lindex $inputs 0] getNet]
    }
    error "synchronizers.tcl: no clock port behind [$flop getName]"
}

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

# The stages and the cells between them go side by side in one row,
# the last stage where the placer put it and the first towards the
# cell that drives the crossing (its data or reset pin). They are set
# FIRM, so that every later legalisation leaves them together.
proc sync_source_x {flop} {
    set xs {}
    foreach pin {D RESETN} {
        set iterm [$flop findITerm $pin]
        if {$iterm eq "NULL"} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [string match TIE* [[[$driver getInst] getMaster] getName]]} continue
        lappend xs [lindex [[$driver getInst] getLocation] 0]
    }
    if {![llength $xs]} { return "" }
    return [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
}

# The point of REGION's boxes nearest to (X, Y) whose row of HEIGHT
# lies wholly inside the box, since the boxes need not end on rows
proc nearest_in_region {region x y height} {
    set best [list $x $y]
    set best_distance 1e30
    foreach box [$region getBoundaries] {
        set inside_x [expr {min(max($x, [$box xMin]), [$box xMax] - 1)}]
        set inside_y [expr {min(max($y, [$box yMin] + $height), [$box yMax] - $height)}]
        set distance [expr {abs($inside_x - $x) + abs($inside_y - $y)}]
        if {$distance < $best_distance} {
            set best [list $inside_x $inside_y]
            set best_distance $distance
        }
    }
    return $best
}

proc place_synchronizers {block} {
    set db [ord::get_db]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set placed 0
    foreach chain [sync_chains $block] {
        lassign $chain prefix stages between

        # Every stage is the flop whose metastability was measured.
        foreach stage $stages {
            set master [expr {[string match DFFASR* [[$stage getMaster] getName]] ? $::sync_reset_flop : $::sync_scan_flop}]
            if {[[$stage getMaster] getName] ne $master} { $stage swapMaster [$db findMaster $master] }
        }
        set cells {}
        foreach stage $stages cells_after [concat $between [list {}]] {
            lappend cells $stage {*}$cells_after
        }
        set last [lindex $stages end]
        lassign [$last getLocation] anchor_x anchor_y
        set source_x [sync_source_x [lindex $stages 0]]
        set sign [expr {$source_x ne "" && $source_x > $anchor_x ? 1 : -1}]

        # A fenced stage that global placement left between the fence's
        # boxes, or on a row that crosses a box's edge, is taken to the
        # nearest row inside a box.
        set group [$last getGroup]
        if {$group ne "NULL" && [$group getRegion] ne "NULL"} {
            set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
            lassign [nearest_in_region [$group getRegion] $anchor_x $anchor_y $row_height] anchor_x anchor_y
        }

        set row ""
        foreach candidate [$block getRows] {
            set box [$candidate getBBox]
            if {$anchor_y >= [$box yMin] && $anchor_y < [$box yMax] && $anchor_x >= [$box xMin] && $anchor_x < [$box xMax]} {
                set row $candidate
                break
            }
        }
        if {$row eq ""} { error "synchronizers.tcl: no row under [$last getName]" }
        set row_box [$row getBBox]
        set origin_x [lindex [$row getOrigin] 0]
        set y [lindex [$row getOrigin] 1]

        # A fenced synchronizer stays inside the fence's box that holds
        # its last stage.
        set low  [$row_box xMin]
        set high [$row_box xMax]
        if {$group ne "NULL" && [$group getRegion] ne "NULL"} {
            foreach box [[$group getRegion] getBoundaries] {
                if {$anchor_x >= [$box xMin] && $anchor_x < [$box xMax] && $anchor_y >= [$box yMin] && $anchor_y < [$box yMax]} {
                    set low  [expr {max($low, [$box xMin])}]
                    set high [expr {min($high, [$box xMax])}]
                }
            }
        }

        # Cells from the last stage back to the first
        set width [tcl::mathop::+ {*}[lmap cell $cells {[$cell getMaster] getWidth}]]
        set start [expr {$origin_x + round(double($anchor_x - $origin_x) / $site_width) * $site_width}]
        if {$sign < 0} { set start [expr {$start - $width + [[$last getMaster] getWidth]}] }
        set start [expr {max($low, min($start, $high - $width))}]

        # Fixed cells of the row, taps and chains placed before, are
        # stepped over towards the row's middle.
        set step [expr {$start - $low < $high - $start - $width ? 1 : -1}]
        for {set tries 0} {$tries < 100} {incr tries} {
            set blocker ""
            foreach inst [$block getInsts] {
                if {![$inst isFixed] || [$inst getMaster] eq "NULL"} continue
                set box [$inst getBBox]
                if {[$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin] &&
                    [$box xMin] < $start + $width && [$box xMax] > $start} {
                    set blocker $box
                    break
                }
            }
            if {$blocker eq ""} break
            set start [expr {$step > 0 ? [$blocker xMax] : [$blocker xMin] - $width}]
        }
        if {$blocker ne "" || $start < $low || $start + $width > $high} {
            error "synchronizers.tcl: no room in the row for $prefix"
        }
        set x $start
        if {$sign < 0} {
            foreach cell $cells {
                $cell setOrient [$row getOrient]
                $cell setLocation $x $y
                $cell setPlacementStatus FIRM
                set x [expr {$x + [[$cell getMaster] getWidth]}]
            }
        } else {
            foreach cell [lreverse $cells] {
                $cell setOrient [$row getOrient]
                $cell setLocation $x $y
                $cell setPlacementStatus FIRM
                set x [expr {$x + [[$cell getMaster] getWidth]}]
            }
        }
        incr placed
    }
    return $placed
}

# ------------------------------------------------------------------
# Clock leaves, scan order and repair guards
# ------------------------------------------------------------------

# Every later stage takes the first stage's clock net, so that the
# stages see no skew between them.
#
# A full leaf gives the stage's old leaf one of its other registers in
# exchange, the nearest to that leaf's buffer, so that no leaf passes
# the fanout limit (a cmd_clk leaf once reached 33 loads).
proc share_sync_leaves {block {fanout_limit 32}} {
    set moved 0
    foreach chain [sync_chains $block] {
        lassign $chain prefix stages between
        set leaf [[[lindex $stages 0] findITerm CLK] getNet]
        foreach stage [lrange $stages 1 end] {
            set pin [$stage findITerm CLK]
            set old [$pin getNet]
            if {$old eq $leaf} continue
            $pin disconnect
            $pin connect $leaf
            incr moved
            if {[llength [$leaf getITerms]] - 1 > $fanout_limit} {
                set other [nearest_free_load $leaf $old $stages]
                $other disconnect
                $other connect $old
            }
        }
    }
    return $moved
}

# The register clock pin on LEAF, not a stage of STAGES, nearest to the
# driver of TARGET
proc nearest_free_load {leaf target stages} {
    lassign [[[$target getFirstOutput] getInst] getLocation] x y
    set best ""
    set best_distance 1e30
    foreach iterm [$leaf getITerms] {
        if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
        set inst [$iterm getInst]
        if {$inst in $stages || ![[$inst getMaster] isSequential]} continue
        lassign [$inst getLocation] load_x load_y
        set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
        if {$distance < $best_distance} {
            set best $iterm
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "synchronizers.tcl: no register to exchange on [$leaf getName]" }
    return $best
}

# A synchronizer's scan flops follow each other in their chain, first
# stage first, so that the shift hop between them stays on one leaf.
proc sync_scan_order {block flops} {
    set runs {}
    foreach chain [sync_chains $block] {
        set stages [lindex $chain 1]
        foreach stage $stages { dict set runs $stage $stages }
    }
    set ordered {}
    set done {}
    foreach flop $flops {
        if {![dict exists $runs $flop]} {
            lappend ordered $flop
        } elseif {![dict exists $done $flop]} {
            foreach stage [dict get $runs $flop] {
                if {$stage in $flops} {
                    lappend ordered $stage
                    dict set done $stage 1
                }
            }
        }
    }
    return $ordered
}

# The last index of a chain that ends at or after LAST on no stage but
# a synchronizer's last
proc sync_chain_end {block flops last} {
    set inner {}
    foreach chain [sync_chains $block] {
        foreach stage [lrange [lindex $chain 1] 0 end-1] { dict set inner $stage 1 }
    }
    while {$last < [llength $flops] - 1 && [dict exists $inner [lindex $flops $last]]} { incr last }
    return $last
}

# On core_clk every stage but the last, the cells between the stages
# and their nets are kept from the repairs, so that no buffer or delay
# cell shortens the resolution time and no stage is resized. The last
# stage stays free, since the repairs stop on a kept driver. On cmd_clk
# the 100 ps hold uncertainty needs delay between any two flops, and
# the hold repair adds it there. The scan chains are stitched before,
# because a kept cell's pins can't be reconnected. With with_cells 0
# only the nets are kept, and keep 0 frees them again.
proc guard_synchronizers {block clock {with_cells 1} {keep 1}} {
    set guarded 0
    foreach chain [sync_chains $block] {
        lassign $chain prefix stages between
        if {[sync_clock_port [lindex $stages 0]] ne $clock} continue
        foreach stage [lrange $stages 0 end-1] cells $between {
            if {$with_cells} { $stage setDoNotTouch $keep }
            [[$stage findITerm QN] getNet] setDoNotTouch $keep
            foreach cell $cells {
                if {$with_cells} { $cell setDoNotTouch $keep }
                foreach iterm [$cell getITerms] {
                    if {[$iterm isOutputSignal]} { [$iterm getNet] setDoNotTouch $keep }
                }
            }
        }
        incr guarded
    }
    return $guarded
}
