# ==================================================================
# scan_stitch.tcl
# Top scan chains stitched by location and clock
# ==================================================================

# The tiles' chains run through their own scan pins, which the netlist
# joins to the top's ports. The top's own scan flops go to the ports
# of $top_chains, each chain on one clock. Per clock the spine is cut
# into three columns at the SRAM columns' centre lines, and each
# column is walked along the spine in bands of $scan_band um, across
# the column and back in turn. The falling-edge flops come first and
# run west, centre, east; the others come back east, centre, west, so
# that the half-cycle hop from the last falling-edge flop to the first
# rising-edge one stays short. QN feeds the next SI. Bands across the
# whole spine crossed the SRAM columns about 4,000 times, more than the
# M6 tracks above the macros hold.
set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

source flow/top/scan_clock.tcl

set ram_centres {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $ram_master} continue
    set box [$inst getBBox]
    lappend ram_centres [expr {([$box xMin] + [$box xMax]) / 2}]
}
set ram_centres [lsort -integer -unique $ram_centres]
if {[llength $ram_centres] != 2} { error "scan_stitch.tcl: SRAM columns at [llength $ram_centres] places, not 2" }
lassign $ram_centres west_cut east_cut

set flops {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match SDF* $name]} continue
    set clock [clock_root [$inst findITerm CLK]]
    lassign [$inst getLocation] x y
    set column [expr {$x < $west_cut ? 0 : ($x < $east_cut ? 1 : 2)}]
    set band [expr {int($y / ($scan_band * $micron))}]
    set along [expr {$band % 2 ? -$x : $x}]
    set edge [expr {[string match SDFL* $name] ? 0 : 1}]
    set northward [expr {($column % 2 == 0) == ($edge == 0)}]
    if {!$northward} { set band [expr {-$band}] }
    if {$edge == 1} { set column [expr {2 - $column}] }
    dict lappend flops $clock [list $edge $column $band $along $inst]
}

set clocks [lsort -unique [dict values $top_chains]]
foreach clock [dict keys $flops] {
    if {$clock ni $clocks} {
        error "scan_stitch.tcl: [llength [dict get $flops $clock]] scan flops on clock '$clock', which has no chain"
    }
}

proc port_net {block name} {
    set port [$block findBTerm $name]
    if {$port eq "NULL"} { error "scan_stitch.tcl: no port $name" }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

# ------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------

set report [open $build_dir/reports/scan_chains.txt w]
set stitched 0
foreach clock $clocks {
    set members [dict get $flops $clock]
    set members [lsort -integer -index 3 $members]
    set members [lsort -integer -index 2 $members]
    set members [lsort -integer -index 1 $members]
    set members [lsort -integer -index 0 $members]
    set inputs {}
    dict for {port port_clock} $top_chains {
        if {$port_clock eq $clock} { lappend inputs $port }
    }
    set count [llength $members]
    set chains [llength $inputs]
    set first 0
    for {set chain 0} {$chain < $chains} {incr chain} {
        set last [expr {($chain + 1) * $count / $chains - 1}]
        set chain_flops [lmap member [lrange $members $first $last] {lindex $member 4}]

        # A chain must not end on a synchronizer's first stage, whose
        # output may be metastable in functional mode.
        set end [expr {[llength $chain_flops] - 1}]
        for {set index $end} {$index > 0} {incr index -1} {
            if {![string match $chain_end_avoid [[lindex $chain_flops $index] getName]]} break
        }
        if {$index != $end} {
            set keep [lindex $chain_flops $index]
            set chain_flops [lreplace $chain_flops $index $index]
            lappend chain_flops $keep
        }

        set input [lindex $inputs $chain]
        set previous [port_net $block $input]
        foreach inst $chain_flops {
            set si [$inst findITerm SI]
            $si disconnect
            $si connect $previous
            set qn [$inst findITerm QN]
            set previous [$qn getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block [$inst getName]__qn]
                $qn connect $previous
            }
        }

        # The scan output leaves its tie-off for the chain's last QN.
        set output [string map {scan_in scan_out} $input]
        set port [$block findBTerm $output]
        set tied [$port getNet]
        $port disconnect
        $port connect $previous
        if {$tied ne "NULL" && [llength [$tied getITerms]] <= 1 && [llength [$tied getBTerms]] == 0} {
            foreach iterm [$tied getITerms] { odb::dbInst_destroy [$iterm getInst] }
            odb::dbNet_destroy $tied
        }
        puts $report [format "%-14s %-14s %-10s %6d flops" $input $output $clock [llength $chain_flops]]
        incr stitched [llength $chain_flops]
        set first [expr {$last + 1}]
    }
}
close $report

# The shared tie-off of the unstitched SI pins goes.
set tie_net [$block findNet scan_tie_low]
if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] <= 1} {
    foreach iterm [$tie_net getITerms] { odb::dbInst_destroy [$iterm getInst] }
    odb::dbNet_destroy $tie_net
} elseif {$tie_net ne "NULL"} {
    # The tie cell and its net share a name, which a netlist reader refuses.
    $tie_net rename scan_tie_low_net
}
puts "scan_stitch: $stitched flops in [dict size $top_chains] chains"
