# ==================================================================
# timing.tcl
# Patch tile timing on extracted wires, one corner and mode
# ==================================================================

# CORNER (slow, fast or typical) and SIGNOFF_MODE (func or shift)
# come from the environment; each pair runs in a session of its own.
source flow/tile/settings.tcl
source flow/common/platform.tcl
set_thread_count $thread_count

set corner $::env(CORNER)
set mode   $::env(SIGNOFF_MODE)
switch -- $corner {
    slow    { set libs $slow_libs }
    fast    { set libs $fast_libs }
    typical { set libs $typical_libs }
    default { error "timing.tcl: unknown corner '$corner'" }
}
foreach lib $libs { read_liberty $lib }

set build_dir $::env(BUILD_DIR)
read_db $build_dir/6_eco.odb
read_spef $build_dir/final/rbf_tile.spef
set ::clock_tree_built 1
source $sdc_file

# The SDC's loads come after the first reading of the wires.
read_spef $build_dir/final/rbf_tile.spef

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

file mkdir $build_dir/reports/timing
set stage timing/${mode}_$corner
set prefix $build_dir/reports/$stage
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $prefix.setup_paths.txt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 > $prefix.hold_paths.txt
report_checks -path_delay max -group_path_count 50 -format end > $prefix.setup_ends.txt
report_checks -path_delay min -group_path_count 50 -format end > $prefix.hold_ends.txt

# Every endpoint once, for the slack of each unit
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -format end > $prefix.setup_every_end.txt

report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.electrical.txt
report_clock_min_period -include_port_paths > $prefix.min_period.txt

set summary [open $prefix.summary.txt w]
puts $summary [format "%-16s %s" mode $mode]
puts $summary [format "%-16s %s" corner $corner]
puts $summary [format "%-16s %10.1f" setup_wns_ps [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "%-16s %10.1f" setup_tns_ps [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "%-16s %10.1f" hold_wns_ps  [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $summary [format "%-16s %10.1f" hold_tns_ps  [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
close $summary

source flow/common/clock_report.tcl

# The tree's own spread, without the derates that the report above
# counts in.
set_timing_derate -early -cell_delay 1.0
set_timing_derate -late  -cell_delay 1.0
set_timing_derate -early -net_delay  1.0
set_timing_derate -late  -net_delay  1.0
with_output_to_variable text { report_clock_latency -digits 1 }
set clock_file [open $prefix.clock.txt a]
puts $clock_file "without derates"
puts $clock_file $text
close $clock_file
