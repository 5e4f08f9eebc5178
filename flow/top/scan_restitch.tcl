# ==================================================================
# scan_restitch.tcl
# Top scan chains stitched again by clock leaf
# ==================================================================

# Behind the tree, chain neighbours on different leaf buffers need hold
# buffers on their QN to SI hops: before this step 3,108 of the top's
# 7,220 hops crossed a leaf and took 2,500 hold buffers. Each clock's
# flops are therefore ordered by leaf, falling-edge flops first, leaves
# west to east and back in bands of $scan_leaf_band um, and dealt to
# that clock's chains in equal parts. The chains keep their ports.
source flow/top/scan_clock.tcl
source flow/common/scan_order.tcl
source flow/top/synchronizers.tcl

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set leaf_band [expr {int($scan_leaf_band * $micron)}]

set leaves {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match SDF* $name]} continue
    set clock_pin [$inst findITerm CLK]
    set port [clock_root $clock_pin]
    set clock [$clock_pin getNet]
    set driver [$clock getFirstOutput]
    lassign [[expr {$driver eq "NULL" ? $inst : [$driver getInst]}] getLocation] leaf_x leaf_y
    lassign [$inst getLocation] x y
    set edge [expr {[string match SDFL* $name] ? 0 : 1}]
    dict lappend leaves [list $port $edge [$clock getName] $leaf_x $leaf_y] [list $x $y $inst]
}

set chain_clocks [lsort -unique [dict values $top_chains]]
foreach key [dict keys $leaves] {
    if {[lindex $key 0] ni $chain_clocks} {
        error "scan_restitch.tcl: scan flops on clock '[lindex $key 0]', which has no chain"
    }
}

# The net that a port's chain starts on, behind the port buffer.
proc chain_head {port_name} {
    set net [[$::block findBTerm $port_name] getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} { return $net }
            if {[string match BUF* [[$inst getMaster] getName]]} { set next [[$inst findITerm Y] getNet] }
        }
        if {$next eq "NULL"} break
        set net $next
    }
    error "scan_restitch.tcl: no scan flop found behind $port_name"
}

# The port buffer that a chain's last QN drives.
proc chain_tail {port_name} {
    set net [[$::block findBTerm $port_name] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        error "scan_restitch.tcl: $port_name has no buffer of its own"
    }
    return [[$driver getInst] findITerm A]
}

# ------------------------------------------------------------------
# Order and stitch, clock by clock
# ------------------------------------------------------------------

set report [open $build_dir/reports/scan_chains_restitched.txt w]
set restitched 0
foreach clock $chain_clocks {
    set flops {}
    set x 0
    set y 0
    foreach edge {0 1} {
        set keys [lmap key [dict keys $leaves] {
            expr {[lindex $key 0] eq $clock && [lindex $key 1] == $edge ? $key : [continue]}
        }]
        foreach key [serpentine $keys $leaf_band 3 4] {
            foreach entry [nearest_order [dict get $leaves $key] $x $y] {
                lassign $entry x y inst
                lappend flops $inst
            }
        }
    }
    set flops [sync_scan_order $block $flops]
    set inputs [lmap {port port_clock} $top_chains { expr {$port_clock eq $clock ? $port : [continue]} }]
    set heads [lmap port $inputs {chain_head $port}]
    set tails [lmap port $inputs {chain_tail [string map {scan_in scan_out} $port]}]
    set count [llength $flops]
    set chains [llength $inputs]
    set first 0
    for {set chain 0} {$chain < $chains} {incr chain} {
        set last [sync_chain_end $block $flops [expr {($chain + 1) * $count / $chains - 1}]]
        set chain_flops [lrange $flops $first $last]

        # A chain must not end on a synchronizer's first stage.
        set end [expr {[llength $chain_flops] - 1}]
        for {set index $end} {$index > 0} {incr index -1} {
            if {![string match $chain_end_avoid [[lindex $chain_flops $index] getName]]} break
        }
        if {$index != $end} {
            set keep [lindex $chain_flops $index]
            set chain_flops [lreplace $chain_flops $index $index]
            lappend chain_flops $keep
        }

        set previous [lindex $heads $chain]
        foreach inst $chain_flops {
            set si [$inst findITerm SI]
            $si disconnect
            $si connect $previous
            set previous [[$inst findITerm QN] getNet]
        }
        set tail [lindex $tails $chain]
        $tail disconnect
        $tail connect $previous
        puts $report [format "%-14s %-10s %6d flops" [lindex $inputs $chain] $clock [llength $chain_flops]]
        incr restitched [llength $chain_flops]
        set first [expr {$last + 1}]
    }
}
close $report
source flow/common/dead_cells.tcl
puts "scan_restitch: $restitched flops on [dict size $leaves] clock leaves in [dict size $top_chains] chains"
