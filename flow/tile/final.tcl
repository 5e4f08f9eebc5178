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
# Final database, DEF and netlist
# ------------------------------------------------------------------

set final_dir $build_dir/final
file mkdir $final_dir
write_db $build_dir/6_final.odb
write_def $final_dir/rbf_tile.def

# Taps, decaps and fillers have no function and no timing view.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} { lappend physical_only [$master getName] }
    }
}
write_verilog -remove_cells $physical_only $final_dir/rbf_tile.v

# ------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------

# The database is written first, because extraction drops the
# router's patches.
extract_parasitics -ext_model_file $rcx_rules
write_spef $final_dir/rbf_tile.spef
