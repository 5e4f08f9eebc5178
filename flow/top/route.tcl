# ==================================================================
# route.tcl
# Beamformer top detailed route
# ==================================================================

source flow/top/settings.tcl
source flow/top/views.tcl

read_db $build_dir/5_1_grt.odb
source $rc_file
set_wire_rc -clock -layer $clock_wire_layer
set ::clock_tree_built 1
source $sdc_file

set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $build_dir/reports/5_2_route.drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
write_db $build_dir/5_2_route.odb
