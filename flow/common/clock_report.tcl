# ==================================================================
# clock_report.tcl
# Clock insertion and skew of a stage by corner
# ==================================================================

# Needs $stage and $build_dir.
set clock_file [open $build_dir/reports/$stage.clock.txt w]
foreach scene [sta::scenes] {
    set corner [$scene name]
    puts $clock_file "corner $corner"
    with_output_to_variable text { report_clock_latency -scenes $corner -digits 1 }
    puts $clock_file $text
    with_output_to_variable text { report_clock_skew -scenes $corner -digits 1 }
    puts $clock_file $text
    with_output_to_variable text { report_clock_skew -hold -scenes $corner -digits 1 }
    puts $clock_file $text
}
close $clock_file

# ------------------------------------------------------------------
# Port registers against the mean arrival
# ------------------------------------------------------------------

# Port registers are found through the buffers and delay cells that
# repair puts between a port and its register. Clock and test pins
# are left out, since they reach every register or gate.
proc port_registers {block skip} {
    set found {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getName] in $skip} continue
        set input [expr {[$bterm getIoType] eq "INPUT"}]
        set nets [list [$bterm getNet]]
        while {[llength $nets]} {
            set nets [lassign $nets net]
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                if {$input == [$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isSequential]} {
                    dict set found [$inst getName] 1
                    continue
                }
                if {![regexp {^(BUF|INV|HB)} [$master getName]]} continue
                set next {}
                foreach other [$inst getITerms] {
                    if {[$other isOutputSignal] == $input && [[$other getMTerm] getSigType] eq "SIGNAL"} {
                        lappend next [$other getNet]
                    }
                }
                if {[llength $next] == 1} { lappend nets [lindex $next 0] }
            }
        }
    }
    return [dict keys $found]
}

set register_pins [all_registers -rise_clock core_clk -edge_triggered -clock_pins]
set port_cells [port_registers [ord::get_db_block] {core_clk scan_en test_mode}]
set port_file [open $build_dir/reports/$stage.port_clock.txt w]
foreach side {max min} {
    set times {}
    foreach pin $register_pins {
        if {[string match ICG* [get_property [get_property $pin instance] ref_name]]} continue
        lappend times [get_property $pin arrival_${side}_rise]
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set worst 0.0
    set worst_name ""
    foreach name $port_cells {
        set pin [get_pins -quiet "[string map {\\ \\\\ [ \\[ ] \\]} $name]/CLK"]
        if {$pin eq ""} continue
        set gap [expr {[get_property $pin arrival_${side}_rise] - $mean}]
        if {abs($gap) > abs($worst)} { set worst $gap; set worst_name $name }
    }
    puts $port_file [format "%-4s registers %6d mean %7.1f ps  port registers %4d  farthest %+6.1f ps  %s" \
        $side [llength $times] $mean [llength $port_cells] $worst $worst_name]
}
close $port_file
