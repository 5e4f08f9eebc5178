# ==================================================================
# grt.tcl
# Beamformer top global route and repair on its wires
# ==================================================================

source flow/top/settings.tcl
source flow/top/views.tcl
source flow/top/clock_sinks.tcl

read_db $build_dir/4_cts.odb
source $rc_file
set_wire_rc -clock -layer $clock_wire_layer
set ::clock_tree_built 1
source $sdc_file
set_dont_use $dont_use_cells
unset_dont_use $hold_cells

# ------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
global_route -congestion_report_file $build_dir/reports/5_1_grt.congestion.rpt -congestion_iterations $grt_iterations -verbose

estimate_parasitics -global_routing
set stage 5_1_grt_first
source flow/common/report.tcl

# ------------------------------------------------------------------
# Repair on the global routes, setup at SS and hold at FF
# ------------------------------------------------------------------

global_route -start_incremental
repair_design
if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $grt_setup_margin} {
    repair_timing -setup -setup_margin $grt_setup_margin
}
repair_timing -hold -hold_margin $grt_hold_margin -hold_missed_only

# Shift paths are not timed in func, where scan_en is tied low.
set ::SIGNOFF_MODE shift
source $sdc_file
repair_timing -hold -hold_margin $grt_hold_margin -hold_missed_only
set ::SIGNOFF_MODE func
source $sdc_file

detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/5_1_grt.congestion.rpt

check_placement -verbose
write_db $build_dir/5_1_grt.odb
write_guides $build_dir/5_1_grt.guide

estimate_parasitics -global_routing
set stage 5_1_grt
source flow/common/report.tcl
source flow/top/clock_report.tcl
