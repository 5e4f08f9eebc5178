# ==================================================================
# driver_delays.tcl
# Shared delay cells at command clock flop outputs
# ==================================================================

# The hold repair puts its delay cells before each load that misses,
# so a cmd_clk flop whose scan hop and functional loads all miss took
# one chain for each: two cells on the hop and three on the way to the
# FIFO entries for each payload bit. Where every endpoint behind a
# flop's output is a cmd_clk register, and one of them is functional,
# $driver_delay_count delay cells go at the output itself, where they
# serve every load, and the repair adds only what a load still misses.
# The 4 ns cycle leaves room for them on every such path.
set block [ord::get_db_block]
set command_registers {}
foreach cell [all_registers -clock cmd_clk -edge_triggered] {
    dict set command_registers [[$block findInst [get_full_name $cell]] getName] 1
}

# 1 when every endpoint behind the net, within $depth gates, is a
# cmd_clk register and one of them on a functional pin; 0 when all are
# scan inputs; -1 when any other endpoint or a port is reached.
proc command_only {net depth} {
    if {[llength [$net getBTerms]]} { return -1 }
    set functional 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[dict exists $::command_registers [$inst getName]]} {
            if {[[$iterm getMTerm] getName] ne "SI"} { set functional 1 }
            continue
        }
        set master [$inst getMaster]
        if {[$master isSequential] || [$master isBlock] || $depth == 0} { return -1 }
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            set result [command_only [$output getNet] [expr {$depth - 1}]]
            if {$result < 0} { return -1 }
            if {$result == 1} { set functional 1 }
        }
    }
    return $functional
}

set shared 0
foreach name [dict keys $command_registers] {
    set inst [$block findInst $name]
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm QN]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    if {[command_only [$output getNet] $driver_delay_depth] != 1} continue
    lassign [$inst getLocation] x y
    set location [list [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]]
    for {set cell 0} {$cell < $driver_delay_count} {incr cell} {
        insert_buffer -buffer_cell $driver_delay_cell -net [get_nets [[$output getNet] getName]] \
            -location $location -buffer_name hold_driver -net_name hold_driver_net
    }
    incr shared
}
puts "cts: $shared cmd_clk flops with [expr {$shared * $driver_delay_count}] shared delay cells at their outputs"
