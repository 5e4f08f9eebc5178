# ==================================================================
# clock_report.tcl
# Top clock insertion, skew and tile boundary by corner
# ==================================================================

# Needs $stage, $build_dir, $tile_master, $ram_master and the procs of
# clock_sinks.tcl. Arrivals are the tree's own, without derates; the
# tile's registers are placed by the clock paths of its timing view
# for the corner, which hold the tile's own derates.
set block [ord::get_db_block]
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tile_master && [regexp {u_tile_(\d+)$} [$inst getName] -> patch]} {
        dict set tiles $patch $inst
    }
}

set registers {}
set rams {}
foreach pin [all_registers -clock core_clk -clock_pins] {
    set inst [$block findInst [get_full_name [get_property $pin instance]]]
    if {$inst eq "NULL"} continue
    set master [[$inst getMaster] getName]
    if {$master eq $ram_master} {
        lappend rams [list $inst [get_property $pin lib_pin_name]]
    } elseif {$master ne $tile_master && ![string match ICG* $master]} {
        lappend registers $inst
    }
}
set element_registers [port_registers $block {elem_*}]
set sample_registers  [port_registers $block {smp_*}]

set_timing_derate -early -cell_delay 1.0
set_timing_derate -late  -cell_delay 1.0
set_timing_derate -early -net_delay  1.0
set_timing_derate -late  -net_delay  1.0

proc spread {values} {
    return [format "%7.1f %7.1f %7.1f %7.1f" [tcl::mathfunc::min {*}$values] [mean $values] \
        [tcl::mathfunc::max {*}$values] [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
}

# With both corners loaded the latest arrival is the slow corner's and
# the earliest the fast one's; a session of one corner names its own.
if {![info exists clock_corners]} {
    set clock_corners [list max slow $::env(TILE_LIB) min fast $::env(TILE_LIB_FAST)]
}
set report [open $build_dir/reports/$stage.clock_tree.txt w]
foreach {side corner tile_lib} $clock_corners {
    puts $report "corner $corner, core_clk arrivals in ps without derates"
    puts $report [format "%-28s %6s %7s %7s %7s %7s" group count min mean max spread]

    set register_times [lmap inst $registers {clock_arrival $inst CLK $side}]
    set ram_times [lmap item $rams {clock_arrival [lindex $item 0] [lindex $item 1] $side}]
    set pin_times {}
    set tile_inside {}
    set early {}
    set late {}
    dict for {patch tile} $tiles {
        set arrival [clock_arrival $tile core_clk $side]
        set paths [liberty_tree_paths $tile_lib [clock_slew $tile core_clk $side]]
        lappend pin_times $arrival
        lappend early [expr {$arrival + [dict get $paths min]}]
        lappend late  [expr {$arrival + [dict get $paths max]}]
        dict set tile_inside $patch [expr {([dict get $paths min] + [dict get $paths max]) / 2.0}]
    }
    puts $report [format "%-28s %6d %s" "top registers" [llength $register_times] [spread $register_times]]
    set order [lsort -real -indices $register_times]
    puts $report [format "%-28s %s" "  earliest" [[lindex $registers [lindex $order 0]] getName]]
    puts $report [format "%-28s %s" "  latest" [[lindex $registers [lindex $order end]] getName]]
    puts $report [format "%-28s %6d %s" "SRAM clock pins" [llength $ram_times] [spread $ram_times]]
    puts $report [format "%-28s %6d %s" "tile clock pins" [llength $pin_times] [spread $pin_times]]
    puts $report [format "%-28s %6d %s" "tile registers, earliest" [llength $early] [spread $early]]
    puts $report [format "%-28s %6d %s" "tile registers, latest" [llength $late] [spread $late]]
    set element_times [lmap inst $element_registers {clock_arrival $inst CLK $side}]
    set sample_times  [lmap inst $sample_registers {clock_arrival $inst CLK $side}]
    puts $report [format "%-28s %6d %s" "element bus registers" [llength $element_times] [spread $element_times]]
    puts $report [format "%-28s %6d %s" "sample bus registers" [llength $sample_times] [spread $sample_times]]

    set all_early [concat $register_times $ram_times $early]
    set all_late  [concat $register_times $ram_times $late]
    set insertion [tcl::mathfunc::max {*}$all_late]
    set skew [expr {$insertion - [tcl::mathfunc::min {*}$all_early]}]
    puts $report [format "%-28s %7.1f" "insertion, both levels" $insertion]
    puts $report [format "%-28s %7.1f" "skew, both levels" $skew]

    # Spine registers that face a tile against the tile's own port
    # registers, taken at the middle of its clock paths.
    puts $report ""
    puts $report [format "%-8s %6s %10s %10s %10s" tile facing spine_ps tile_ps gap_ps]
    dict for {patch tile} $tiles {
        set facing [boundary_registers $tile {core_clk scan_en test_mode}]
        set spine [mean [lmap inst $facing {clock_arrival $inst CLK $side}]]
        set own [expr {[clock_arrival $tile core_clk $side] + [dict get $tile_inside $patch]}]
        puts $report [format "%-8s %6d %10.1f %10.1f %+10.1f" u_tile_$patch [llength $facing] $spine $own [expr {$spine - $own}]]
    }
    puts $report ""
}
close $report

source $sdc_file
