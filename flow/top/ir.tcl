# ==================================================================
# ir.tcl
# Beamformer top static drop fed at the bump sites
# ==================================================================

# The typical corner, as sign-off reads power. Each SRAM draws the
# 8 mW of the specification, each tile its own sign-off figure, and
# the top's cells their power at the activity below, on extracted
# wires.
source flow/top/settings.tcl
source flow/common/platform.tcl
set_thread_count $thread_count

foreach lib $typical_libs { read_liberty $lib }
read_liberty $macro_lib
read_liberty $::env(TILE_LIB_TYPICAL)

set build_dir $::env(BUILD_DIR)
read_db $build_dir/6_eco.odb
read_spef $build_dir/final/rbf_top.spef
set ::clock_tree_built 1
source $sdc_file
read_spef $build_dir/final/rbf_top.spef

set_pdnsim_net_voltage -net VDD -voltage $ir_supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set_power_activity -global -activity $ir_activity

set block [ord::get_db_block]
set rams 0
set tiles 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $ram_master} {
        set_pdnsim_inst_power -inst [$inst getName] -power $ram_power
        incr rams
    } elseif {$master eq $tile_master} {
        set_pdnsim_inst_power -inst [$inst getName] -power $tile_power
        incr tiles
    }
}

# ------------------------------------------------------------------
# Sources at the bump sites
# ------------------------------------------------------------------

# The floorplan's bump report gives every feed point of each net on its
# M9 straps, the same points that sign-off is fed at.
set supply $ir_supply
set sites [open $build_dir/reports/bump_sites.txt]
gets $sites
set feeds {VDD {} VSS {}}
set sources {VDD {} VSS {}}
while {[gets $sites line] >= 0 && [llength $line] == 6} {
    lassign $line site net pad_x pad_y x y
    dict lappend feeds $net "$x, $y, 1, [expr {$net eq "VDD" ? $supply : 0}]"
    dict lappend sources $net [format {["M9", %.3f, %.3f]} $x $y]
}
close $sites

# ------------------------------------------------------------------
# Drop per rail
# ------------------------------------------------------------------

set report [open $build_dir/reports/ir.txt w]
puts $report [format "%-6s %10s %10s %10s %8s %8s" net supply_v worst_mv percent points rams_tiles]
foreach net {VDD VSS} {
    if {[llength [dict get $feeds $net]] == 0} { error "ir.tcl: the bump report feeds $net at no point" }
    set vsrc $build_dir/reports/ir_$net.vsrc
    set handle [open $vsrc w]
    puts $handle [join [dict get $feeds $net] \n]
    close $handle
    analyze_power_grid -net $net -vsrc $vsrc -voltage_file $build_dir/reports/ir_$net.voltage.csv
    set worst 0.0
    set voltages [open $build_dir/reports/ir_$net.voltage.csv]
    gets $voltages
    while {[gets $voltages line] >= 0} {
        set volts [lindex [split $line ,] end]
        set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
        set worst [expr {max($worst, $drop)}]
    }
    close $voltages
    puts $report [format "%-6s %10.3f %10.2f %10.2f %8d %8s" $net $supply [expr {1000 * $worst}] \
        [expr {100 * $worst / $supply}] [llength [dict get $feeds $net]] $rams/$tiles]
}
puts $report ""
puts $report "\[power\]"
foreach net {VDD VSS} {
    puts $report "sources.$net = \[[join [dict get $sources $net] {, }]\]"
}
close $report

report_power > $build_dir/reports/ir_power.txt
