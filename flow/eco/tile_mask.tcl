# ==================================================================
# tile_mask.tcl
# Release 1.3 ECO: line command arms its masked tiles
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

set db     [ord::get_db]
set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------
# Netlist queries
# ------------------------------------------------------------------

# The one register whose name matches a pattern; names keep the RTL's
# register, with or without the escapes of the netlist reader.
proc register {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[regexp "^${pattern}\\\$" $name]} { lappend found $inst }
    }
    if {[llength $found] != 1} { error "tile_mask.tcl: [llength $found] registers match $pattern" }
    return [lindex $found 0]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "tile_mask.tcl: [$inst getName]/$pin is not connected" }
    return $net
}

proc centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Driver pin of a net
proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    error "tile_mask.tcl: net [$net getName] has no driver"
}

# A spare is free while no output drives a load.
proc is_free {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] > 1} { return 0 }
    }
    return 1
}

set spares {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [string match *_tie_* [$inst getName]]} continue
    if {[is_free $inst]} { dict lappend spares [[$inst getMaster] getName] $inst }
}
puts "eco: [llength [concat {*}[dict values $spares]]] free spare cells"

# ------------------------------------------------------------------
# Gates of the patch on spare cells
# ------------------------------------------------------------------

set touched {}
set used    {}
set report_lines {}

# Gate NAME of FUNCTION on the nearest free spare to the pins that it
# joins: INPUTS (nets, in the function's pin order) and LOADS (input
# pins that leave their nets for the gate's output), or to the pins in
# AT. Returns the output net.
proc spare_gate {name function inputs loads {at {}}} {
    global spares touched used report_lines eco_functions eco_reach micron block
    set points {}
    if {[llength $at]} {
        foreach iterm $at { lappend points [centre $iterm] }
    } else {
        foreach net $inputs { lappend points [centre [driver $net]] }
        foreach iterm $loads { lappend points [centre $iterm] }
    }
    set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]

    # The nearest cell of the first master that has one within reach,
    # or else the nearest of any master.
    set best {}
    foreach {master pins} [dict get $eco_functions $function] {
        if {![dict exists $spares $master]} continue
        set nearest {}
        foreach inst [dict get $spares $master] {
            lassign [$inst getLocation] cx cy
            set distance [expr {double(abs($cx - $x) + abs($cy - $y)) / $micron}]
            if {$nearest eq "" || $distance < [lindex $nearest 0]} { set nearest [list $distance $inst $pins $master] }
        }
        if {$nearest eq ""} continue
        if {[lindex $nearest 0] <= $eco_reach} {
            set best $nearest
            break
        }
        if {$best eq "" || [lindex $nearest 0] < [lindex $best 0]} { set best $nearest }
    }
    if {$best eq ""} { error "tile_mask.tcl: no free spare for $name ($function)" }
    lassign $best distance inst pins master
    dict set spares $master [lsearch -all -inline -not -exact [dict get $spares $master] $inst]

    # The spare and its tie nets are held against optimization; the hold
    # is lifted for the reconnection and set again after it.
    $inst setDoNotTouch 0
    foreach {pin index} $pins {
        set iterm [$inst findITerm $pin]
        set net [lindex $inputs $index]
        set tie [$iterm getNet]
        lappend touched $tie $net
        $tie setDoNotTouch 0
        $iterm disconnect
        $tie setDoNotTouch 1
        $iterm connect $net
    }
    set output [odb::dbNet_create $block eco_$name]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { $iterm connect $output }
    }
    foreach iterm $loads {
        lappend touched [$iterm getNet]
        $iterm disconnect
        $iterm connect $output
    }
    lappend touched $output
    lappend used $inst
    $inst setDoNotTouch 1
    set line [format "%-16s %-5s %-24s %-22s %6.1f um  in: %s  out: %s" $name $function [$inst getName] $master $distance \
                  [join [lmap net $inputs { $net getName }] ", "] [join [lmap iterm $loads { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }] ", "]]
    lappend report_lines $line
    puts "eco: $line"
    return $output
}

# ------------------------------------------------------------------
# The change
# ------------------------------------------------------------------

# Nets of the unchanged design, read before any connection moves. The
# sequencer's write bits carry the line command's mask in the cycle of
# its take: seq_arm's next state is the take of a line, out of reset,
# and entry_mask's next state is the entry's mask.
set arm_next [pin_net [register {u_sequencer\.seq_arm.*}] D]
set write_next {}
set mask_next  {}
for {set bit 0} {$bit < 8} {incr bit} {
    lappend write_next [pin_net [register "u_sequencer\\.cfg_write\\\[$bit\\\].*"] D]
    lappend mask_next  [pin_net [register "u_sequencer\\.entry_mask\\\[$bit\\\].*"] D]
}

# Each tile's arm pin takes the arm pulse with the tile's write bit,
# and its write pin the write bit without the arm pulse. The gates
# stand at the tile's pins and take the nets that reached them, whose
# drivers were sized for the way across the SRAM pair; the row
# registers' own outputs would have to go round the pair.
set tile_pins {}
for {set patch 0} {$patch < 8} {incr patch} {
    set tile [$block findInst u_tile_$patch]
    if {$tile eq "NULL"} { error "tile_mask.tcl: no tile u_tile_$patch" }
    dict set tile_pins $patch [list [$tile findITerm seq_arm] [$tile findITerm cfg_write] \
                                    [pin_net $tile seq_arm] [pin_net $tile cfg_write]]
}

for {set bit 0} {$bit < 8} {incr bit} {
    set flop [register "u_sequencer\\.cfg_write\\\[$bit\\\].*"]
    spare_gate write_next_$bit AO21 [list $arm_next [lindex $mask_next $bit] [lindex $write_next $bit]] \
        [list [$flop findITerm D]]
}

for {set patch 0} {$patch < 8} {incr patch} {
    lassign [dict get $tile_pins $patch] arm_pin write_pin arm_net write_net
    set arm_inverted [spare_gate arm_n_$patch INV [list $arm_net] {} [list $arm_pin]]
    spare_gate tile_arm_$patch AND2 [list $arm_net $write_net] [list $arm_pin]
    spare_gate tile_write_$patch AND2 [list $write_net $arm_inverted] [list $write_pin]
}

set touched [lsort -unique $touched]
set touched [lmap net $touched { expr {[llength [$net getITerms]] + [llength [$net getBTerms]] > 0 ? $net : [continue]} }]
check_placement -verbose

# ------------------------------------------------------------------
# Routes of the touched nets
# ------------------------------------------------------------------

# No cell moves, so the fillers stay. Only the touched nets lose their
# wires, and each is held to the layers below M6.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
foreach net $touched { keep_net_on_layers $eco_layers [$net getName] }
global_route -start_incremental
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
detailed_route -output_drc $build_dir/reports/6_eco_mask.drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

set wiring_faults [wiring_fault_count]
if {$wiring_faults} { error "tile_mask.tcl: $wiring_faults wiring faults" }

# ------------------------------------------------------------------
# Timing through the changed cells, both modes
# ------------------------------------------------------------------

set through [lmap inst $used { get_cells [$inst getName] }]
foreach mode {func shift} {
    set ::SIGNOFF_MODE $mode
    source $sdc_file
    extract_parasitics -for_timing -ext_model_file $rcx_rules
    source $sdc_file
    foreach corner {slow fast} {
        set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
        set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
        set path_setup [get_property [lindex [find_timing_paths -through $through -path_delay max -corner $corner] 0] slack]
        set path_hold  [get_property [lindex [find_timing_paths -through $through -path_delay min -corner $corner] 0] slack]
        puts [format "eco: %s %s, through the spares setup %.1f ps, hold %.1f ps; design setup %.1f ps, hold %.1f ps" \
                  $mode $corner $path_setup $path_hold $setup $hold]
        if {$path_setup < $eco_setup_margin || $path_hold < $eco_hold_margin} {
            error "tile_mask.tcl: a path through the spares misses its margin in $mode at $corner"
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

set summary [open $build_dir/reports/eco_mask.txt w]
puts $summary [format "%-16s %-5s %-24s %-22s %9s  %s" gate func spare master distance connections]
foreach line $report_lines { puts $summary $line }
puts $summary "spares used: [llength $used]"
puts $summary "nets rerouted: [llength $touched]"
foreach net $touched { puts $summary "  [$net getName]" }
close $summary
puts "eco: [llength $used] spares used, [llength $touched] nets rerouted"
