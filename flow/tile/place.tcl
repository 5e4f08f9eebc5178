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
# Spare cells
# ------------------------------------------------------------------

# A regular grid over the core, each group centred on its point. The
# legaliser below moves the groups and their neighbours into rows.
source flow/common/spares.tcl
set core [[ord::get_db_block] getCoreArea]
set micron [[ord::get_db_block] getDbUnitsPerMicron]
set core_width  [expr {double([$core dx]) / $micron}]
set core_height [expr {double([$core dy]) / $micron}]
set spare_sites {}
for {set row 0} {$row < $spare_rows} {incr row} {
    for {set column 0} {$column < $spare_columns} {incr column} {
        set x [expr {double([$core xMin]) / $micron + ($column + 0.5) * $core_width / $spare_columns - $spare_row_width / 2}]
        set y [expr {double([$core yMin]) / $micron + ($row + 0.5) * $core_height / $spare_rows - 0.405}]
        lappend spare_sites [list spare_c${column}r${row} $x $y]
    }
}
place_spares $spare_sites core_clk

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
fix_spares
write_db  $build_dir/3_place.odb
write_def $build_dir/3_place.def
write_verilog $build_dir/3_place.v

estimate_parasitics -placement
set stage 3_place
source flow/common/report.tcl
source flow/common/guards.tcl
