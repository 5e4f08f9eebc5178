# ==================================================================
# crc_xor.tcl
# Release 1.1 ECO: CRC word checked with a final XOR
# ==================================================================

source flow/top/settings.tcl
source flow/top/views.tcl
source flow/eco/settings.tcl
source $::env(TOOL_HOOKS)

read_db $::env(START_DB)
source $rc_file
set_wire_rc -clock -layer $clock_wire_layer
set ::clock_tree_built 1
source $sdc_file

set block [ord::get_db_block]
set db    [ord::get_db]

# ------------------------------------------------------------------
# Netlist walk
# ------------------------------------------------------------------

proc master_of {iterm} {
    return [[[$iterm getInst] getMaster] getName]
}

proc is_buffer {master} {
    return [regexp {^(BUF|HB)[^_]*_ASAP7} $master]
}

proc is_inverter {master} {
    return [regexp {^INV[^_]*_ASAP7} $master]
}

proc is_sequential {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} { return 1 }
    return [regexp {^(SDF|DFF|DHL|DLL|ICG|ASYNC)} [$master getName]]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

# Nets that carry one register's output through buffers and inverters,
# each with its polarity against the register's Q (QN is inverted).
proc register_nets {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "crc_xor.tcl: no register $name" }
    set start [$inst findITerm QN]
    set nets [dict create [$start getNet] 1]
    set queue [list [$start getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set polarity [dict get $nets $net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [master_of $iterm]
            if {[is_buffer $master]} {
                set next_polarity $polarity
            } elseif {[is_inverter $master]} {
                set next_polarity [expr {!$polarity}]
            } else {
                continue
            }
            set next [output_net [$iterm getInst]]
            if {$next ne "NULL" && ![dict exists $nets $next]} {
                dict set nets $next $next_polarity
                lappend queue $next
            }
        }
    }
    return $nets
}

# Combinational cells in the fan-in of the CRC register, which the
# change leaves alone.
proc crc_next_state_cells {} {
    set cone [dict create]
    set queue {}
    for {set bit 0} {$bit < 8} {incr bit} {
        set inst [$::block findInst "u_cmd_receiver.crc\[$bit\]\$_DFFE_PP_"]
        lappend queue [[$inst findITerm D] getNet]
    }
    set seen [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[is_sequential $inst]} continue
            dict set cone [$inst getName] 1
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend queue [$input getNet] }
            }
        }
    }
    return $cone
}

# ------------------------------------------------------------------
# Comparator inputs of the inverted bits
# ------------------------------------------------------------------

# Each bit enters the comparator in one of two ways. A comparator cell
# can take the CRC bit and the word bit itself, or an XOR of the two
# that the CRC's next state shares feeds it. The first gets the word
# bit's two polarities swapped at its pins; the second gets an
# inverter in front of its comparator loads alone.
set next_state [crc_next_state_cells]
set swaps {}
set inversions {}
for {set bit 0} {$bit < 8} {incr bit} {
    if {!(($crc_final_xor >> $bit) & 1)} continue
    set crc_nets  [register_nets "u_cmd_receiver.crc\[$bit\]\$_DFFE_PP_"]
    set word_nets [register_nets "u_cmd_receiver.last_word\[$bit\]\$_DFFE_PP_"]

    set direct {}
    set shared {}
    foreach net [dict keys $word_nets] {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[is_buffer $master] || [is_inverter $master] || [is_sequential $inst]} continue
            set joins_crc 0
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [dict exists $crc_nets [$input getNet]]} { set joins_crc 1 }
            }
            if {!$joins_crc} continue
            if {![dict exists $next_state [$inst getName]]} {
                if {$inst ni $direct} { lappend direct $inst }
            } elseif {[regexp {^X(N)?OR2} $master] && $inst ni $shared} {
                lappend shared $inst
            }
        }
    }

    set loads {}
    foreach inst $shared {
        foreach iterm [[output_net $inst] getITerms] {
            if {[$iterm isInputSignal] && ![dict exists $next_state [[$iterm getInst] getName]]} { lappend loads $iterm }
        }
    }
    if {[llength $direct] == 1 && [llength $loads] == 0} {
        lappend swaps $bit [lindex $direct 0] $word_nets
    } elseif {[llength $direct] == 0 && [llength $shared] == 1 && [llength $loads] >= 1} {
        lappend inversions $bit [lindex $shared 0] $loads
    } else {
        error "crc_xor.tcl: bit $bit enters the comparator through [llength $direct] cells of its own and [llength $loads] loads of a shared XOR"
    }
}

# ------------------------------------------------------------------
# Swapped polarities
# ------------------------------------------------------------------

set touched_nets {}
set report_lines {}
foreach {bit inst word_nets} $swaps {
    set master [[$inst getMaster] getName]
    set pins {0 {} 1 {}}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [dict exists $word_nets [$iterm getNet]]} {
            dict lappend pins [dict get $word_nets [$iterm getNet]] $iterm
        }
    }
    if {[llength [dict get $pins 0]] != 1 || [llength [dict get $pins 1]] != 1} {
        error "crc_xor.tcl: bit $bit, [$inst getName] ($master) does not take the word bit once in each polarity"
    }
    set low  [lindex [dict get $pins 0] 0]
    set high [lindex [dict get $pins 1] 0]
    set low_net  [$low getNet]
    set high_net [$high getNet]
    $low disconnect
    $high disconnect
    $low connect $high_net
    $high connect $low_net
    lappend touched_nets $low_net $high_net
    set line "bit $bit: [$inst getName] ($master) pins [[$low getMTerm] getName] and [[$high getMTerm] getName] swap nets [$low_net getName] and [$high_net getName]"
    lappend report_lines $line
    puts "eco: $line"
}

# ------------------------------------------------------------------
# Inverters in front of the comparator
# ------------------------------------------------------------------

# Each inverter takes the place of the fillers nearest its loads in
# one row, and new fillers close what is left of their span, so that
# no other cell moves.
proc filler_span {x y width} {
    set rows {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
        lassign [$inst getLocation] fx fy
        dict lappend rows $fy [list $fx [[$inst getMaster] getWidth] $inst]
    }
    set best {}
    set best_distance {}
    dict for {row fillers} $rows {
        set fillers [lsort -integer -index 0 $fillers]
        set count [llength $fillers]
        for {set first 0} {$first < $count} {incr first} {
            set span_x [lindex $fillers $first 0]
            set end $span_x
            set insts {}
            for {set next $first} {$next < $count} {incr next} {
                lassign [lindex $fillers $next] fx fw inst
                if {$fx != $end} break
                lappend insts $inst
                set end [expr {$fx + $fw}]
                if {$end - $span_x >= $width} break
            }
            if {$end - $span_x < $width} continue
            set distance [expr {abs($span_x - $x) + abs($row - $y)}]
            if {$best_distance eq "" || $distance < $best_distance} {
                set best [list $span_x $row $end $insts]
                set best_distance $distance
            }
        }
    }
    return $best
}

set inverter [$db findMaster $eco_inverter]
set fill_master [$db findMaster $eco_fill_cell]
set vdd [$block findNet VDD]
set vss [$block findNet VSS]
set added {}
set removed_fill {}
foreach {bit xor loads} $inversions {
    set mismatch [output_net $xor]
    set cx 0
    set cy 0
    foreach iterm $loads {
        lassign [[$iterm getInst] getLocation] lx ly
        set cx [expr {$cx + $lx / [llength $loads]}]
        set cy [expr {$cy + $ly / [llength $loads]}]
    }
    set span [filler_span $cx $cy [$inverter getWidth]]
    if {$span eq ""} { error "crc_xor.tcl: no filler span for bit $bit's inverter" }
    lassign $span span_x span_y span_end fillers
    set orient [[lindex $fillers 0] getOrient]
    set filler_names {}
    foreach filler $fillers {
        lappend filler_names [$filler getName]
        odb::dbInst_destroy $filler
    }
    lappend removed_fill {*}$filler_names

    set name "eco_crc_invert_$bit"
    set inst [odb::dbInst_create $block $inverter $name]
    $inst setOrient $orient
    $inst setLocation $span_x $span_y
    $inst setPlacementStatus PLACED
    [$inst findITerm VDD] connect $vdd
    [$inst findITerm VSS] connect $vss
    set inverted [odb::dbNet_create $block "eco_crc_mismatch_${bit}_n"]
    [$inst findITerm A] connect $mismatch
    [$inst findITerm Y] connect $inverted
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $inverted
    }
    lappend added $name
    lappend touched_nets $mismatch $inverted

    set x [expr {$span_x + [$inverter getWidth]}]
    set index 0
    while {$x < $span_end} {
        set fill [odb::dbInst_create $block $fill_master "eco_crc_fill_${bit}_$index"]
        $fill setOrient $orient
        $fill setLocation $x $span_y
        $fill setPlacementStatus PLACED
        [$fill findITerm VDD] connect $vdd
        [$fill findITerm VSS] connect $vss
        set x [expr {$x + [$fill_master getWidth]}]
        incr index
    }
    set line [format "bit %d: %s (%s) drives the comparator through %s at (%.3f, %.3f), in place of %s" $bit \
                  [$xor getName] [[$xor getMaster] getName] $name [expr {double($span_x) / [$block getDbUnitsPerMicron]}] [expr {double($span_y) / [$block getDbUnitsPerMicron]}] [join $filler_names {, }]]
    lappend report_lines $line
    puts "eco: $line"
}
set touched_nets [lsort -unique $touched_nets]
check_placement -verbose

# ------------------------------------------------------------------
# Routes of the touched nets
# ------------------------------------------------------------------

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
global_route -start_incremental
foreach net $touched_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
detailed_route -output_drc $build_dir/reports/6_eco_crc.drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

set wiring_faults [wiring_fault_count]
if {$wiring_faults} { error "crc_xor.tcl: $wiring_faults wiring faults" }

# ------------------------------------------------------------------
# Timing through the changed cells, both modes
# ------------------------------------------------------------------

# The changed cells sit on cmd_clk paths with nanoseconds in hand, so
# no repair is planned; a path that misses here stops the stage.
set through {}
foreach {bit inst word_nets} $swaps { lappend through [get_cells [$inst getName]] }
foreach name $added { lappend through [get_cells $name] }
set worst {}
foreach mode {func shift} {
    set ::SIGNOFF_MODE $mode
    source $sdc_file
    extract_parasitics -for_timing -ext_model_file $rcx_rules
    foreach corner {slow fast} {
        set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
        set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
        set path_setup [get_property [lindex [find_timing_paths -through $through -path_delay max -corner $corner] 0] slack]
        set path_hold  [get_property [lindex [find_timing_paths -through $through -path_delay min -corner $corner] 0] slack]
        puts [format "eco: %s %s, through the changed cells setup %.1f ps, hold %.1f ps; design setup %.1f ps, hold %.1f ps" \
                  $mode $corner $path_setup $path_hold $setup $hold]
        if {$path_setup < $eco_setup_margin || $path_hold < $eco_hold_margin} {
            error "crc_xor.tcl: a path through the changed cells misses its margin in $mode at $corner"
        }
    }
}

# ------------------------------------------------------------------
# Database, DEF, netlist and parasitics
# ------------------------------------------------------------------

set final_dir $build_dir/final
file mkdir $final_dir
write_db $build_dir/6_eco.odb
write_def $final_dir/rbf_top.def

set physical_only {}
foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} { lappend physical_only [$master getName] }
    }
}
write_verilog -remove_cells $physical_only $final_dir/rbf_top.v
extract_parasitics -ext_model_file $rcx_rules
write_spef $final_dir/rbf_top.spef

set summary [open $build_dir/reports/eco_crc.txt w]
foreach line $report_lines { puts $summary $line }
puts $summary "cells added: [llength $added] ($added)"
puts $summary "fillers removed: [llength $removed_fill] ($removed_fill)"
puts $summary "nets rerouted: [llength $touched_nets]"
foreach net $touched_nets { puts $summary "  [$net getName]" }
close $summary
puts "eco: [llength $added] cells added, [expr {[llength $swaps] / 3}] cells with swapped pins, [llength $removed_fill] fillers removed, [llength $touched_nets] nets rerouted"
