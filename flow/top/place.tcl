# ==================================================================
# place.tcl
# Beamformer top global and detailed placement
# ==================================================================

source flow/top/settings.tcl
source flow/common/setup.tcl

read_liberty $macro_lib
if {[info exists ::env(TILE_LIB)] && $::env(TILE_LIB) ne ""} { read_liberty $::env(TILE_LIB) }
read_db $build_dir/2_scan.odb
read_sdc $sdc_file
source $rc_file
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# ------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------

global_placement -timing_driven -routability_driven \
    -density $place_density -random_seed $place_seed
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

# ------------------------------------------------------------------
# Utilisation of the free core
# ------------------------------------------------------------------

# The common report counts the tiles and macros into the core. Here
# the cells are counted against the core less the keep-outs, over the
# whole core and over the spine alone.
set spine_west [$core xMin]
set spine_east [$core xMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tile_master} continue
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
        set spine_west [expr {max($spine_west, [$box xMax])}]
    } else {
        set spine_east [expr {min($spine_east, [$box xMin])}]
    }
}

proc overlap {box x0 y0 x1 y1} {
    set dx [expr {min([$box xMax], $x1) - max([$box xMin], $x0)}]
    set dy [expr {min([$box yMax], $y1) - max([$box yMin], $y0)}]
    return [expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0}]
}

set regions [list core [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] \
                  spine [list $spine_west [$core yMin] $spine_east [$core yMax]]]
set utilisation [open $build_dir/reports/$stage.utilisation.txt w]
puts $utilisation [format "%-8s %12s %12s %12s %8s" region area_um2 free_um2 cells_um2 percent]
foreach {region corners} $regions {
    lassign $corners x0 y0 x1 y1
    set area [expr {double($x1 - $x0) * ($y1 - $y0)}]
    set free $area
    foreach blockage [$block getBlockages] {
        set free [expr {$free - [overlap [$blockage getBBox] $x0 $y0 $x1 $y1]}]
    }
    set cells 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" && ![string match CORE_* [$master getType]]} continue
        set cells [expr {$cells + [overlap [$inst getBBox] $x0 $y0 $x1 $y1]}]
    }
    set scale [expr {double($micron) * $micron}]
    puts $utilisation [format "%-8s %12.1f %12.1f %12.1f %8.2f" $region [expr {$area / $scale}] \
        [expr {$free / $scale}] [expr {$cells / $scale}] [expr {100.0 * $cells / $free}]]
}
close $utilisation
