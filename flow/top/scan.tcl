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

# ------------------------------------------------------------------
# Command clock flops
# ------------------------------------------------------------------

# Every path between cmd_clk flops carries 100 ps of hold uncertainty,
# in shift too, and took three or four delay cells. Their flops take
# the SRAM flavour, whose 15 ps slower clock-to-output at FF stands in
# for about a third of a delay cell on each path; the 4 ns cycle, and
# over 100 ps of setup slack on the crossings, leave room for the
# slower flops at SS.
# The synchronizers keep the flavour whose metastability was measured.
set command_flops 0
foreach cell [all_registers -clock cmd_clk -edge_triggered] {
    set inst [$block findInst [get_full_name $cell]]
    if {[regexp {_sync\.} [$inst getName]]} continue
    set name [[$inst getMaster] getName]
    if {![regexp {^(SDF[HL]x[0-9])_ASAP7_75t_(L|SL)$} $name -> base]} continue
    $inst swapMaster [$db findMaster ${base}_ASAP7_75t_SRAM]
    incr command_flops
}
puts "scan: $command_flops cmd_clk flops of the SRAM flavour"

write_db $build_dir/2_scan.odb
