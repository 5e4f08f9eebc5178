# ==================================================================
# route.tcl
# Patch tile decaps and detailed route
# ==================================================================

source flow/tile/settings.tcl
source flow/common/corners.tcl

read_db $build_dir/5_1_grt.odb
source $rc_file
set_wire_rc -clock -layer $clock_wire_layer
set ::clock_tree_built 1
source $sdc_file

# ------------------------------------------------------------------
# Decaps where the supply sags most
# ------------------------------------------------------------------

analyze_power_grid -net VDD -corner slow -fed_at_ports
insert_decap -target_cap $decap_target_ff -cells $decap_cells -net VDD
global_connect
check_placement -verbose

# ------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------

set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $build_dir/reports/5_2_route.drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
write_db $build_dir/5_2_route.odb
