# ==================================================================
# timing.tcl
# Beamformer top timing on extracted wires, one corner and mode
# ==================================================================

# CORNER (slow or fast) and SIGNOFF_MODE (func, shift or capture) come
# from the environment; each pair runs in a session of its own, with
# the tile's view of that corner.
source flow/top/settings.tcl
source flow/common/platform.tcl
source flow/top/clock_sinks.tcl
set_thread_count $thread_count

set corner $::env(CORNER)
set mode   $::env(SIGNOFF_MODE)
switch -- $corner {
    slow    { set libs $slow_libs ; set tile_lib $::env(TILE_LIB) }
    fast    { set libs $fast_libs ; set tile_lib $::env(TILE_LIB_FAST) }
    default { error "timing.tcl: unknown corner '$corner'" }
}
foreach lib $libs { read_liberty $lib }
read_liberty $macro_lib
read_liberty $tile_lib

set build_dir $::env(BUILD_DIR)
read_db $build_dir/6_eco.odb
read_spef $build_dir/final/rbf_top.spef
set ::clock_tree_built 1
source $sdc_file

# The SDC's loads come after the first reading of the wires.
read_spef $build_dir/final/rbf_top.spef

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
report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.electrical.txt

set summary [open $prefix.summary.txt w]
puts $summary [format "%-16s %s" mode $mode]
puts $summary [format "%-16s %s" corner $corner]
puts $summary [format "%-16s %10.1f" setup_wns_ps [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "%-16s %10.1f" setup_tns_ps [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "%-16s %10.1f" hold_wns_ps  [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $summary [format "%-16s %10.1f" hold_tns_ps  [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
close $summary

# Clock figures without derates, for this corner alone.
set clock_corners [list max $corner $tile_lib]
source flow/top/clock_report.tcl

# ------------------------------------------------------------------
# Setup through the hold delay cells
# ------------------------------------------------------------------

# Hold repair must not spend setup slack that the period needs, so the
# slow corner lists the setup slack of the latest path through each
# delay cell that the repairs added.
if {$corner eq "slow"} {
    set through [list]
    foreach master $hold_cells {
        foreach inst [get_cells -filter "ref_name == $master"] {
            set pin [get_pins -of_objects $inst -filter "direction == output"]
            set paths [find_timing_paths -path_delay max -through $pin -group_path_count 1]
            if {![llength $paths]} continue
            lappend through [list [sta::time_sta_ui [[lindex $paths 0] slack]] [get_full_name $inst]]
        }
    }
    if {![llength $through]} { error "timing.tcl: no hold delay cell found on a timed path" }
    set through [lsort -real -index 0 $through]
    set below 0
    foreach entry $through {
        if {[lindex $entry 0] < $hold_setup_margin} { incr below }
    }
    set report [open $prefix.hold_cells_setup.txt w]
    puts $report [format "%-24s %10d" delay_cells [llength $through]]
    puts $report [format "%-24s %10.1f" worst_setup_slack_ps [lindex $through 0 0]]
    puts $report [format "%-24s %10.1f" margin_ps $hold_setup_margin]
    puts $report [format "%-24s %10d" below_margin $below]
    puts $report ""
    foreach entry [lrange $through 0 19] {
        puts $report [format "%10.1f  %s" {*}$entry]
    }
    close $report
}

# ------------------------------------------------------------------
# Synchronizer resolution
# ------------------------------------------------------------------

# The setup slack from each synchronizer's first stage to its second is
# the time that a metastable first stage has to resolve, which sets the
# synchronizer's MTBF.
if {$corner eq "slow"} {
    set stages [get_cells -hierarchical -filter "is_sequential == 1" {*_sync.first_stage* u_*_reset_sync.stages\[0\]*}]
    if {![llength $stages]} { error "timing.tcl: no synchronizer first stage found" }
    set report [open $prefix.synchronizers.txt w]
    foreach stage $stages {
        set paths [find_timing_paths -path_delay max -from $stage -group_path_count 1]
        if {![llength $paths]} { error "timing.tcl: no timed path from [get_full_name $stage]" }
        set path [lindex $paths 0]
        puts $report [format "%8.1f  %s -> %s" [sta::time_sta_ui [$path slack]] [get_full_name $stage] \
                          [get_full_name [get_property $path endpoint]]]
    }
    close $report
}
