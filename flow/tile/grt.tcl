# ==================================================================
# grt.tcl
# Patch tile global route and timing on its wires
# ==================================================================

source flow/tile/settings.tcl
source flow/common/corners.tcl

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
global_route -congestion_report_file $build_dir/reports/5_1_grt.congestion.rpt -verbose

estimate_parasitics -global_routing
set stage 5_1_grt_first
source flow/common/report.tcl

# ------------------------------------------------------------------
# Repair on the global routes
# ------------------------------------------------------------------

global_route -start_incremental
repair_design

# Setup repair runs only on a miss of the margin, because on a met
# design it trades the slack that detailed routing needs for area.
if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $grt_setup_margin} {
    repair_timing -setup -setup_margin $grt_setup_margin
}
repair_timing -hold -hold_margin $grt_hold_margin -hold_missed_only

detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/5_1_grt.congestion.rpt

check_placement -verbose
write_db $build_dir/5_1_grt.odb
write_guides $build_dir/5_1_grt.guide

estimate_parasitics -global_routing
set stage 5_1_grt
source flow/common/report.tcl
source flow/common/clock_report.tcl
