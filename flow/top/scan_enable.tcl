# ==================================================================
# scan_enable.tcl
# A shallow scan_en branch to the falling-edge flops
# ==================================================================

# In the capture mode scan_en reaches the falling-edge SRAM launch
# flops with half of the 5.0 ns cycle less its budget outside, and the
# electrical repair's tree of up to 11 levels took 338 ps too long to
# them. Their pins therefore take a branch of their own from the port
# buffer, of trunk, branch and leaf buffers. Each leaf drives one
# cluster within one fenced group, found by halving the pins at the
# median of their wider side.

# Halves {x y payload} items along the wider side until no part holds
# more than $limit; returns the parts.
proc scan_enable_bisect {items limit} {
    if {[llength $items] <= $limit} { return [list $items] }
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -real -index $wide $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [scan_enable_bisect [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                   [scan_enable_bisect [lrange $sorted $half end] $limit]]
}

# Centre of a list of {x y payload} items
proc scan_enable_centre {items} {
    set n [llength $items]
    set x [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 0}]] / $n}]
    set y [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 1}]] / $n}]
    return [list $x $y]
}

# One placed buffer centred on (x, y) in DBU, fed by the net given and
# driving a new net; returns {inst net}.
proc scan_enable_buffer {block name master x y input} {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    if {$inst eq "NULL"} { error "scan_enable.tcl: cannot create $name of $master" }
    set cell [$inst getMaster]
    $inst setLocation [expr {round($x) - [$cell getWidth] / 2}] [expr {round($y) - [$cell getHeight] / 2}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block ${name}_net]
    [$inst findITerm Y] connect $output
    return [list $inst $output]
}

# The output net of the buffer on port $port; stops unless the port
# drives that buffer alone.
proc scan_enable_root {block port} {
    set loads [[[$block findBTerm $port] getNet] getITerms]
    if {[llength $loads] != 1} { error "scan_enable.tcl: port $port drives [llength $loads] pins, not its buffer alone" }
    return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
}

# The buffers that drive $net and its buffered nets, in tree order
proc scan_enable_tree {net} {
    set buffers {}
    set nets [list $net]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                if {![string match BUF* [[$inst getMaster] getName]]} continue
                lappend buffers $inst
                lappend next [[$inst findITerm Y] getNet]
            }
        }
        set nets $next
    }
    return $buffers
}

# Moves the pins of falling-edge flops (masters matching $pattern) on
# $root to a branch of their own. $cells is a dict of the trunk, branch
# and leaf masters; $leaf_fanout and $branch_fanout bound the pins of a
# leaf and the leaves of a branch. Returns {pins leaves branches}.
proc falling_scan_enable {block root pattern cells leaf_fanout branch_fanout} {
    # Sinks by fenced group, so that a leaf serves one group alone
    # The placer's electrical repair may have buffered the port's net
    # already: the pins are taken from anywhere in that tree.
    set tree [scan_enable_tree $root]
    set nets [concat [list $root] [lmap buffer $tree {[$buffer findITerm Y] getNet}]]
    set by_group {}
    foreach iterm [concat {*}[lmap net $nets {$net getITerms}]] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![string match $pattern [[$inst getMaster] getName]]} continue
        set box [$inst getBBox]
        set group [$inst getGroup]
        set key [expr {$group eq "NULL" ? "" : [$group getName]}]
        dict lappend by_group $key [list [expr {([$box xMin] + [$box xMax]) / 2.0}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0}] $iterm]
    }
    if {![dict size $by_group]} { error "scan_enable.tcl: no pin of a $pattern flop on [$root getName]" }

    # Leaf clusters, leaves by branch, then the trunk
    set clusters {}
    dict for {key sinks} $by_group { lappend clusters {*}[scan_enable_bisect $sinks $leaf_fanout] }
    set leaves {}
    foreach cluster $clusters { lappend leaves [list {*}[scan_enable_centre $cluster] $cluster] }
    set branches [scan_enable_bisect $leaves $branch_fanout]
    lassign [scan_enable_centre [lmap branch $branches {scan_enable_centre $branch}]] trunk_x trunk_y

    lassign [scan_enable_buffer $block scan_en_fall_trunk [dict get $cells trunk] $trunk_x $trunk_y $root] -> trunk_net
    set pins 0
    set leaf_index 0
    set branch_index 0
    foreach branch $branches {
        lassign [scan_enable_centre $branch] x y
        lassign [scan_enable_buffer $block scan_en_fall_branch_$branch_index [dict get $cells branch] $x $y $trunk_net] -> branch_net
        incr branch_index
        foreach leaf $branch {
            lassign $leaf x y cluster
            lassign [scan_enable_buffer $block scan_en_fall_leaf_$leaf_index [dict get $cells leaf] $x $y $branch_net] leaf_inst leaf_net
            incr leaf_index
            foreach sink $cluster {
                set iterm [lindex $sink 2]
                $iterm disconnect
                $iterm connect $leaf_net
                incr pins
            }
        }
    }

    # Buffers of the old tree that now drive nothing go, leaves first.
    set removed 0
    foreach buffer [lreverse $tree] {
        set output [[$buffer findITerm Y] getNet]
        if {[llength [$output getITerms]] > 1 || [llength [$output getBTerms]]} continue
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
        incr removed
    }
    return [list $pins $leaf_index $branch_index $removed]
}
