# ==================================================================
# scan_swap.tcl
# Flops replaced by their scan twins
# ==================================================================

# Each plain flop of $scan_swaps becomes its scan twin under the same
# name, with SE on scan_en and SI on one tie-low net until the chains
# are stitched. Flops without a twin are listed and left alone.
set db     [ord::get_db]
set block  [ord::get_db_block]

set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL"} { error "scan_swap.tcl: no port scan_en" }
set scan_enable [$scan_enable_port getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    $scan_enable_port connect $scan_enable
}

set tie_master [$db findMaster $tie_low_cell]
set tie        [odb::dbInst_create $block $tie_master scan_tie_low]
set scan_input [odb::dbNet_create $block scan_tie_low]
foreach iterm [$tie getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} { $iterm connect $scan_input }
}

set twins {}
foreach {plain scan} $scan_swaps { dict set twins $plain [$db findMaster $scan] }

# ------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------

set swapped 0
set left    {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {![dict exists $twins $name]} {
        if {[$master isSequential] && ![string match ICG* $name]} { lappend left "[$inst getName] ($name)" }
        continue
    }
    set inst_name [$inst getName]
    set twin [odb::dbInst_create $block [dict get $twins $name] ${inst_name}__scan]
    foreach pin {D CLK QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} { [$twin findITerm $pin] connect $net }
    }
    [$twin findITerm SE] connect $scan_enable
    [$twin findITerm SI] connect $scan_input
    odb::dbInst_destroy $inst
    $twin rename $inst_name
    incr swapped
}

global_connect
puts "scan_swap: $swapped flops swapped, [llength $left] sequential cells without a twin"
foreach name $left { puts "scan_swap: no twin for $name" }
