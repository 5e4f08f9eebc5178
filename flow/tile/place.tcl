# ==================================================================
# place.tcl
# Patch tile global and detailed placement
# ==================================================================

source flow/tile/settings.tcl
source flow/common/setup.tcl

read_db $build_dir/2_scan.odb
read_sdc $sdc_file
source $rc_file
set_dont_use $dont_use_cells

# ------------------------------------------------------------------
# Global placement and scan chains
# ------------------------------------------------------------------

global_placement -timing_driven -routability_driven \
    -density $place_density -random_seed $place_seed
source flow/common/scan_stitch.tcl
source flow/tile/scan_ports.tcl
write_db $build_dir/3_1_global.odb

# ------------------------------------------------------------------
# Electrical repair
# ------------------------------------------------------------------

estimate_parasitics -placement
repair_design
write_db $build_dir/3_2_repair.odb

# ------------------------------------------------------------------
# Detailed placement
# ------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose
write_db  $build_dir/3_place.odb
write_def $build_dir/3_place.def
write_verilog $build_dir/3_place.v

estimate_parasitics -placement
set stage 3_place
source flow/common/report.tcl
source flow/common/guards.tcl
