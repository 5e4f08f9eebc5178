# ==================================================================
# final.tcl
# Beamformer top fill and final database
# ==================================================================

source flow/top/settings.tcl
source flow/top/views.tcl

read_db $build_dir/5_2_route.odb

# Plain fillers carry only their rails, so they can follow the route.
filler_placement $filler_cells
global_connect
check_placement -verbose
write_db $build_dir/6_final.odb
