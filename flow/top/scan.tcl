# ==================================================================
# scan.tcl
# Beamformer top flops to scan flops
# ==================================================================

source flow/top/settings.tcl
source flow/common/setup.tcl

read_liberty $macro_lib
if {[info exists ::env(TILE_LIB)] && $::env(TILE_LIB) ne ""} { read_liberty $::env(TILE_LIB) }
read_db $build_dir/2_floorplan.odb
read_sdc $sdc_file

source flow/common/scan_swap.tcl

write_db $build_dir/2_scan.odb
