# ==================================================================
# scan_stitch.tcl
# Scan chains stitched by location
# ==================================================================

# The scan flops are ordered in bands of $scan_band um, west to east
# and back in turn, and cut into one chain for each scan_in bit, in
# the order of the bits. Falling-edge flops go first. QN of each flop
# feeds SI of the next, so the chains invert at every stage.
set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

set flops {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match SDF* $name]} continue
    lassign [$inst getLocation] x y
    set band [expr {int($y / ($scan_band * $micron))}]
    set along [expr {$band % 2 ? -$x : $x}]
    set edge [expr {[string match SDFL* $name] ? 0 : 1}]
    lappend flops [list $edge $band $along $inst]
}
set flops [lsort -integer -index 2 $flops]
set flops [lsort -integer -index 1 $flops]
set flops [lsort -integer -index 0 $flops]

set inputs  [lsort -dictionary [lmap port [get_ports scan_in*] {get_full_name $port}]]
set outputs [lsort -dictionary [lmap port [get_ports scan_out*] {get_full_name $port}]]
set chains  [llength $inputs]
if {$chains == 0 || $chains != [llength $outputs]} {
    error "scan_stitch.tcl: [llength $inputs] scan inputs against [llength $outputs] scan outputs"
}

# ------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------

proc port_net {block name} {
    set port [$block findBTerm $name]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

set count [llength $flops]
set first 0
set report [open $build_dir/reports/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set previous [port_net $block [lindex $inputs $chain]]
    for {set index $first} {$index <= $last} {incr index} {
        set inst [lindex $flops $index 3]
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
    set port [$block findBTerm [lindex $outputs $chain]]
    set tied [$port getNet]
    $port disconnect
    $port connect $previous
    if {$tied ne "NULL" && [llength [$tied getITerms]] <= 1 && [llength [$tied getBTerms]] == 0} {
        foreach iterm [$tied getITerms] { odb::dbInst_destroy [$iterm getInst] }
        odb::dbNet_destroy $tied
    }
    puts $report [format "%-14s %-14s %6d flops" [lindex $inputs $chain] [lindex $outputs $chain] [expr {$last - $first + 1}]]
    set first [expr {$last + 1}]
}
close $report

# The shared tie-off of the unstitched SI pins goes.
set tie_net [$block findNet scan_tie_low]
if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] <= 1} {
    foreach iterm [$tie_net getITerms] { odb::dbInst_destroy [$iterm getInst] }
    odb::dbNet_destroy $tie_net
}
puts "scan_stitch: $count flops in $chains chains"
