# ==================================================================
# report.tcl
# Timing, size and utilisation of a stage
# ==================================================================

# Needs $stage and $build_dir.
set prefix $build_dir/reports/$stage
report_checks -path_delay max -group_path_count 20 -format end > $prefix.setup_ends.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $prefix.setup_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $prefix.hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.electrical.txt

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($micron * $micron)}]
set cells 0
set taps 0
set fill 0
set flops 0
set cell_area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($micron * $micron)}]
    if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        incr taps
        set tap_area [expr {$tap_area + $area}]
        continue
    }
    if {[$master getType] eq "CORE_SPACER"} {
        incr fill
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[$master isSequential] && ![string match ICG* [$master getName]]} { incr flops }
}

set summary [open $prefix.summary.txt w]
puts $summary [format "%-24s %12s" stage $stage]
puts $summary [format "%-24s %12.1f" setup_wns_ps [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "%-24s %12.1f" setup_tns_ps [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "%-24s %12.1f" hold_wns_ps [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $summary [format "%-24s %12d" cells $cells]
puts $summary [format "%-24s %12d" flops $flops]
puts $summary [format "%-24s %12d" taps_and_endcaps $taps]
puts $summary [format "%-24s %12d" fillers_and_decaps $fill]
puts $summary [format "%-24s %12.1f" cell_area_um2 $cell_area]
puts $summary [format "%-24s %12.1f" core_area_um2 $core_area]
puts $summary [format "%-24s %12.2f" utilisation_cells_pct [expr {100.0 * $cell_area / $core_area}]]
puts $summary [format "%-24s %12.2f" utilisation_with_taps_pct [expr {100.0 * ($cell_area + $tap_area) / $core_area}]]
close $summary
