# ==================================================================
# grt.tcl
# Beamformer top global route and repair on its wires
# ==================================================================

source flow/top/settings.tcl
source flow/top/views.tcl
source flow/top/clock_sinks.tcl
source flow/top/groups.tcl

read_db $build_dir/4_cts.odb
source $rc_file
set_wire_rc -clock -layer $clock_wire_layer
set ::clock_tree_built 1
source $sdc_file
set_dont_use $dont_use_cells

# ------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
global_route -congestion_report_file $build_dir/reports/5_1_grt.congestion.rpt -congestion_iterations $grt_iterations -verbose

# The port budgets' neighbour offset is read from the tree's arrivals,
# so the constraints are read again once the wires are estimated.
estimate_parasitics -global_routing
source $sdc_file
estimate_parasitics -global_routing
set stage 5_1_grt_first
source flow/common/report.tcl

# ------------------------------------------------------------------
# Repair on the global routes, setup at SS and hold at FF
# ------------------------------------------------------------------

global_route -start_incremental

# ------------------------------------------------------------------
# Facing trees matched again on the global routes
# ------------------------------------------------------------------

# The facing trees were matched to the tiles on placement estimates,
# and routed they drift by a few ps. Each is matched again here with
# the same delay stages and sizes, at SS without derates.
set db    [ord::get_db]
set block [ord::get_db_block]
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tile_master && [regexp {u_tile_(\d+)$} [$inst getName] -> patch]} {
        dict set tiles $patch $inst
    }
}
set_timing_derate -early -cell_delay 1.0
set_timing_derate -late  -cell_delay 1.0
set_timing_derate -early -net_delay  1.0
set_timing_derate -late  -net_delay  1.0
set clock_estimate -global_routing
set delay_count    0
set delay_limit    48
set stage_delay    15.0
set delay_report [open $build_dir/reports/5_1_grt.delays.txt w]
puts $delay_report [format "%-10s %10s %10s %10s %8s %8s  %s" root tile_pin_ps target_ps reached_ps row_stages tile_stages "gaps ps"]
for {set row 0} {$row < $rows} {incr row} {
    lassign [match_row $row] facing row_stages tile_stages gaps
    set patches [list [expr {2 * $row}] [expr {2 * $row + 1}]]
    puts $delay_report [format "%-10s %10.1f %10.1f %10.1f %8d %8d  %s" facing_$row [tile_pin_mean $patches] \
        [mean [lmap patch $patches {tile_port_arrival $patch}]] [sink_mean $facing] $row_stages $tile_stages \
        [lmap gap $gaps {format %.1f $gap}]]
}
close $delay_report
foreach inst [$block getInsts] {
    if {[string match clk_*_delay* [$inst getName]]} { $inst setDoNotTouch 1 }
}
source $sdc_file

unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $slew_margin -case_ports
source $sdc_file
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $grt_setup_margin

# Capture gets no setup repair, as behind the tree.

# The delay cells serve hold repair alone. Free for the repairs of
# slew and setup, one of them drove a 40 fF wire at a 746 ps slew.
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $grt_hold_margin -setup_margin $hold_setup_margin -hold_missed_only

# The paths from scan_en are timed in capture, and the shift paths in
# shift, since func ties scan_en low.
foreach mode {capture shift} {
    set ::SIGNOFF_MODE $mode
    unset_case_analysis [get_ports scan_en]
    source $sdc_file
    repair_timing -hold -hold_margin $grt_hold_margin -setup_margin $hold_setup_margin -hold_missed_only
}
set ::SIGNOFF_MODE func
source $sdc_file

puts "grt: [join_groups $block $strip_join_passes $strip_join_fanout] repair cells joined the fenced groups"
detailed_placement
set congestion_report $build_dir/reports/5_1_grt.congestion.rpt
file delete $congestion_report
global_route -end_incremental -congestion_report_file $congestion_report

# The router writes the report only where gcell edges overflow.
set overflow_edges 0
if {[file exists $congestion_report]} {
    set handle [open $congestion_report]
    set overflow_edges [regexp -all {violation type} [read $handle]]
    close $handle
}
puts "grt: $overflow_edges gcell edges over capacity after the repair"

check_placement -verbose
write_db $build_dir/5_1_grt.odb
write_guides $build_dir/5_1_grt.guide

estimate_parasitics -global_routing
set stage 5_1_grt
source flow/common/report.tcl
source flow/top/clock_report.tcl
