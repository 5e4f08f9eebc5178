# ==================================================================
# scan.tcl
# Patch tile flops to scan flops
# ==================================================================

source flow/tile/settings.tcl
source flow/common/setup.tcl

read_db $build_dir/2_floorplan.odb
read_sdc $sdc_file

source flow/common/scan_swap.tcl

write_db $build_dir/2_scan.odb
