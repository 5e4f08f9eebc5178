# ==================================================================
# eco.tcl
# Beamformer top repair on extracted wires and hand-off files
# ==================================================================

source flow/top/settings.tcl
source flow/top/views.tcl
source flow/top/clock_sinks.tcl
source $::env(TOOL_HOOKS)

read_db $build_dir/6_final.odb
source $rc_file
set_wire_rc -clock -layer $clock_wire_layer
set ::clock_tree_built 1
source $sdc_file
set_dont_use $dont_use_cells
unset_dont_use $hold_cells

# The nets from the tiles' outputs to the spine registers are kept from
# the repair. On the recovered tile it put a delay cell on 122 of them
# whose hold its own timing read at +22 ps, against the 9 ps aim.
set tile_output_nets {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $tile_master} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend tile_output_nets [[$iterm getNet] getName] }
    }
}
set_dont_touch [get_nets $tile_output_nets]

# ------------------------------------------------------------------
# Timing on extracted wires, every mode
# ------------------------------------------------------------------

# The port budgets' neighbour offset is read from the tree's arrivals,
# so the constraints are read again on the extracted wires. They add to
# those of the mode before, so func's case analysis of scan_en is
# lifted first.
proc mode_slacks {mode} {
    set ::SIGNOFF_MODE $mode
    unset_case_analysis [get_ports scan_en]
    source $::sdc_file
    extract_parasitics -for_timing -ext_model_file $::rcx_rules
    source $::sdc_file
    extract_parasitics -for_timing -ext_model_file $::rcx_rules
    return [list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
                [sta::max_slew_violation_count]]
}

set before {}
foreach mode {func capture shift} {
    lassign [mode_slacks $mode] setup hold slews
    dict set before $mode [list $setup $hold $slews]
    puts [format "eco: before, %s setup %.1f ps, hold %.1f ps, %d slews over" $mode $setup $hold $slews]
}

# ------------------------------------------------------------------
# Repair rounds, only where an end or a slew misses
# ------------------------------------------------------------------

# A slew over the limit on extracted wires also starts a round: the
# repairs before routing judge slews on estimated wires, and sign-off
# read 259.5 ps against 250 on one net that they had passed.

# The fillers go for the rounds and come back after them. Each round
# routes the changed nets again and extracts afresh, from M2 up as the
# detailed route does: with M1 allowed the reroute left 278 wires on
# M1, and a wire on M1 over a cell's pin is what broke V0.M1.AUX.3 (a
# V0 as wide as its M1) at the hold buffers of run 20. Capture, at
# 5.0 ns, has setup to repair only on the paths from scan_en, and shift
# only hold.
#
# The capture and shift rounds aim no higher for hold than the func
# round reached. The paths that they share with func, the element bus
# inputs among them, were left there by the func round for their
# setup, which the later rounds do not see: aimed at the full margin,
# the shift round turned 49 element input buffers into delay cells and
# the bus missed setup by 57 ps.

# The element bus, from each pin to its input register, is kept from
# the capture and shift rounds as well. A capture round once turned one
# of its port buffers into a delay cell, and the bus then missed setup
# by 26.7 ps.
set element_nets {}
set element_cells {}
foreach port [get_ports elem_*] {
    set net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
    while {$net ne "NULL"} {
        lappend element_nets [$net getName]
        set loads [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }]
        set next "NULL"
        if {[llength $loads] == 1} {
            set inst [[lindex $loads 0] getInst]
            if {![[$inst getMaster] isSequential] && [[$inst getMaster] getType] eq "CORE"} {
                lappend element_cells [$inst getName]
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} { set next [$output getNet] }
                }
            }
        }
        set net $next
    }
}

set route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
set repaired 0
set hold_aim $eco_hold_margin
puts "eco: [llength $element_nets] element bus nets and [llength $element_cells] cells kept from the capture and shift rounds"
foreach mode {func capture shift} {
    lassign [dict get $before $mode] setup hold slews
    if {$setup >= $eco_setup_margin && $hold >= $hold_aim && $slews == 0} continue
    if {!$repaired} { remove_fillers }
    set ::SIGNOFF_MODE $mode
    unset_case_analysis [get_ports scan_en]
    source $sdc_file
    if {$mode ne "func"} { set_dont_touch [concat [get_nets $element_nets] [get_cells $element_cells]] }
    repair_on_routes -setup_margin $eco_setup_margin -hold_margin $hold_aim \
        -extract_args [list -ext_model_file $rcx_rules] -route_args $route_args \
        -design_args [list -slew_margin $slew_margin -case_ports]
    if {$mode ne "func"} { unset_dont_touch [concat [get_nets $element_nets] [get_cells $element_cells]] }
    set repaired 1
    if {$mode eq "func"} {
        lassign [mode_slacks func] -> func_hold
        set hold_aim [expr {min($eco_hold_margin, max($func_hold, 0.0))}]
        puts [format "eco: func hold %.1f ps after its round, capture and shift aim at %.1f ps" $func_hold $hold_aim]
    }
}
if {$repaired} {
    filler_placement $filler_cells
    global_connect
    check_placement -verbose
} else {
    puts "eco: every end meets its margin in every mode, the database is kept as routed"
}
foreach mode {func capture shift} {
    lassign [mode_slacks $mode] setup hold slews
    puts [format "eco: after, %s setup %.1f ps, hold %.1f ps, %d slews over" $mode $setup $hold $slews]
}
set wiring_faults [wiring_fault_count]
if {$wiring_faults} { error "eco.tcl: $wiring_faults wiring faults" }

# ------------------------------------------------------------------
# Hand-off database, DEF, netlist and parasitics
# ------------------------------------------------------------------

set final_dir $build_dir/final
file mkdir $final_dir
write_db $build_dir/6_eco.odb
write_def $final_dir/rbf_top.def

# Taps and fillers have no function and no timing view.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} { lappend physical_only [$master getName] }
    }
}
write_verilog -remove_cells $physical_only $final_dir/rbf_top.v

# The database is written first, because extraction drops the
# router's patches.
extract_parasitics -ext_model_file $rcx_rules
write_spef $final_dir/rbf_top.spef

set ::SIGNOFF_MODE func
source $sdc_file
read_spef $final_dir/rbf_top.spef
set stage 6_eco
source flow/common/report.tcl
source flow/top/clock_report.tcl
