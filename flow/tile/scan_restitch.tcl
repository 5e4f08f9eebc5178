# ==================================================================
# scan_restitch.tcl
# Scan chains stitched again by clock leaf
# ==================================================================

# Behind the tree, neighbours in a chain that hang on different leaf
# buffers differ by the skew and the derates of their unshared clock
# paths, and their QN to SI hops need hold buffers. The flops are
# therefore ordered by leaf, leaves west to east and back in bands of
# $scan_leaf_band um. The chains keep their ports, their count and
# their balance.
set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set leaf_band [expr {int($scan_leaf_band * $micron)}]

set leaves {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match SDF* $name]} continue
    set clock [[$inst findITerm CLK] getNet]
    set driver [$clock getFirstOutput]
    lassign [[expr {$driver eq "NULL" ? $inst : [$driver getInst]}] getLocation] leaf_x leaf_y
    lassign [$inst getLocation] x y
    set edge [expr {[string match SDFL* $name] ? 0 : 1}]
    dict lappend leaves [list $edge [$clock getName] $leaf_x $leaf_y] [list $x $y $inst]
}

source flow/common/scan_order.tcl

set flops {}
set x 0
set y 0
foreach edge {0 1} {
    set edge_leaves [lmap key [dict keys $leaves] { expr {[lindex $key 0] == $edge ? $key : [continue]} }]
    foreach key [serpentine $edge_leaves $leaf_band 2 3] {
        foreach entry [nearest_order [dict get $leaves $key] $x $y] {
            lassign $entry x y inst
            lappend flops $inst
        }
    }
}

# ------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------

set inputs  [lsort -dictionary [lmap port [get_ports scan_in*] {get_full_name $port}]]
set outputs [lsort -dictionary [lmap port [get_ports scan_out*] {get_full_name $port}]]
set chains  [llength $inputs]
set count   [llength $flops]
set first   0
for {set chain 0} {$chain < $chains} {incr chain} {
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set previous [[$block findBTerm [lindex $inputs $chain]] getNet]
    for {set index $first} {$index <= $last} {incr index} {
        set inst [lindex $flops $index]
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
    }

    # The scan output's own buffer takes the chain's new last flop.
    set port_net [[$block findBTerm [lindex $outputs $chain]] getNet]
    set driver [$port_net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        error "scan_restitch.tcl: [lindex $outputs $chain] has no buffer of its own"
    }
    set buffer_input [[$driver getInst] findITerm A]
    $buffer_input disconnect
    $buffer_input connect $previous
    set first [expr {$last + 1}]
}
source flow/common/dead_cells.tcl
puts "scan_restitch: $count flops on [dict size $leaves] clock leaves in $chains chains"
