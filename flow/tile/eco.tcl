# ==================================================================
# eco.tcl
# Patch tile repair on extracted wires and hand-off files
# ==================================================================

source flow/tile/settings.tcl
source flow/common/corners.tcl
source $::env(TOOL_HOOKS)

read_db $build_dir/6_final.odb
source $rc_file
set_wire_rc -clock -layer $clock_wire_layer
set ::clock_tree_built 1
source $sdc_file
set_dont_use $dont_use_cells

# ------------------------------------------------------------------
# Timing on extracted wires
# ------------------------------------------------------------------

extract_parasitics -for_timing -ext_model_file $rcx_rules
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack  [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "eco: before, setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]

# ------------------------------------------------------------------
# Repair rounds, only where an end misses
# ------------------------------------------------------------------

# The fillers go for the rounds and come back after them. Each round
# routes the changed nets again and extracts afresh.
if {$setup_slack < $eco_setup_margin || $hold_slack < $eco_hold_margin} {
    remove_fillers
    repair_on_routes -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin \
        -extract_args [list -ext_model_file $rcx_rules] \
        -route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
    filler_placement $filler_cells
    global_connect
    check_placement -verbose
    extract_parasitics -for_timing -ext_model_file $rcx_rules
    puts [format "eco: after, setup %.1f ps, hold %.1f ps" \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
} else {
    puts "eco: every end meets its margin, the database is kept as routed"
}
set wiring_faults [wiring_fault_count]
if {$wiring_faults} { error "eco.tcl: $wiring_faults wiring faults" }

# ------------------------------------------------------------------
# Hand-off database, DEF, netlist and parasitics
# ------------------------------------------------------------------

set final_dir $build_dir/final
file mkdir $final_dir
write_db $build_dir/6_eco.odb
write_def $final_dir/rbf_tile.def

# Taps, decaps and fillers have no function and no timing view.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} { lappend physical_only [$master getName] }
    }
}
write_verilog -remove_cells $physical_only $final_dir/rbf_tile.v

# The database is written first, because extraction drops the
# router's patches.
extract_parasitics -ext_model_file $rcx_rules
write_spef $final_dir/rbf_tile.spef

set stage 6_eco
source flow/common/report.tcl
