# ==================================================================
# final.tcl
# Patch tile fill and final database, DEF and netlist
# ==================================================================

source flow/tile/settings.tcl
source flow/common/corners.tcl

read_db $build_dir/5_2_route.odb

# ------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------

# Plain fillers carry only their rails, so they can follow the route.
filler_placement $filler_cells
global_connect
check_placement -verbose

# ------------------------------------------------------------------
# Final database
# ------------------------------------------------------------------

write_db $build_dir/6_final.odb
