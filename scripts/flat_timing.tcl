# ==================================================================
# flat_timing.tcl
# Flat timing and clock insertion through both levels
# ==================================================================

# Run in sta from the repository's root, one mode and corner a session:
#   MODE=func|shift|capture CORNER=slow|fast|typical sta -exit scripts/flat_timing.tcl
# Inputs come from FLAT_TOP_NETLIST, FLAT_TOP_SPEF, FLAT_TILE_NETLIST,
# FLAT_TILE_SPEF and FLAT_OUT, with the final views as defaults.

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

proc progress {message} {
    puts [format "flat timing: %s %s" [clock format [clock seconds] -format %H:%M:%S] $message]
}

proc finish {status message} {
    puts "flat timing: $message"
    if {[info exists ::report]} {
        puts $::report "flat timing: $message"
        close $::report
    }
    exit $status
}

set mode         [setting MODE func]
set corner       [setting CORNER slow]
set top_netlist  [setting FLAT_TOP_NETLIST build/top/final/rbf_top.v]
set top_spef     [setting FLAT_TOP_SPEF build/top/final/rbf_top.spef]
set tile_netlist [setting FLAT_TILE_NETLIST build/tile/final/rbf_tile.v]
set tile_spef    [setting FLAT_TILE_SPEF build/tile/final/rbf_tile.spef]
set out_dir      [setting FLAT_OUT build/checks/flat]
set boundary_file [setting FLAT_BOUNDARY $out_dir/boundary_registers.txt]
set boundary_spef [setting FLAT_BOUNDARY_SPEF $out_dir/boundary.spef]

set insertion_limit  595.0
set skew_limit       100.0
set port_skew_target  20.0
set tiles            8

# ------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------

if {$mode ni {func shift capture} || $corner ni {slow fast typical}} {
    finish 1 "FAIL: MODE must be func, shift or capture and CORNER slow, fast or typical (got $mode, $corner)"
}

# FLAT_TOP_SPEF=none times a top that has no extraction yet, such as
# the placed one; the result is then a trial and never passes.
set trial [expr {$top_spef eq "none"}]
set inputs [list $top_netlist $tile_netlist $tile_spef]
if {!$trial} { lappend inputs $top_spef $boundary_spef }
foreach path $inputs {
    if {![file isfile $path]} {
        finish 1 "FAIL: $mode $corner: missing input $path (the routed views of both levels are needed)"
    }
}

file mkdir $out_dir
set report [open $out_dir/${mode}_$corner.txt w]
foreach path $inputs {
    puts $report [format "input  %-40s %s" $path [clock format [file mtime $path] -format "%Y-%m-%d %H:%M" -gmt 1]]
}

# ------------------------------------------------------------------
# Libraries, netlists and parasitics
# ------------------------------------------------------------------

source scripts/flat_design.tcl

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
source constraints/rbf_top.sdc
set core_period [get_property [get_clocks core_clk] period]

# ------------------------------------------------------------------
# Slack, overall and across the tile edge
# ------------------------------------------------------------------

set boundary {}
for {set tile 0} {$tile < $tiles} {incr tile} {
    foreach pin [get_pins u_tile_$tile/*] {
        if {[get_property $pin name] ni {core_clk}} { lappend boundary $pin }
    }
}

proc slack_figures {delay args} {
    set worst ""
    foreach end [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 {*}$args] {
        set slack [expr {[$end slack] * 1e12}]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    set total 0.0
    set failing 0
    foreach end [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
                     -slack_max 0 {*}$args] {
        set slack [expr {[$end slack] * 1e12}]
        set total [expr {$total + $slack}]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
        incr failing
    }
    return [list $worst $total $failing]
}

progress "linked and annotated, $mode $corner"
set check [expr {$corner eq "fast" ? "hold" : "setup"}]
set delay [expr {$check eq "hold" ? "min" : "max"}]
lassign [slack_figures $delay] worst total failing
lassign [slack_figures $delay -through $boundary] cross_worst cross_total cross_failing

proc shown {value} { expr {$value eq "" ? "none" : [format %.1f $value]} }

puts $report ""
puts $report [format "%-5s %-10s %10s %10s %9s" $check paths "WNS ps" "TNS ps" failing]
puts $report [format "%-5s %-10s %10s %10.1f %9d" $check all [shown $worst] $total $failing]
puts $report [format "%-5s %-10s %10s %10.1f %9d" $check crossing [shown $cross_worst] $cross_total $cross_failing]

set failures {}
if {$worst ne "" && $worst < 0} { lappend failures "$check WNS [shown $worst] ps" }
if {$cross_worst ne "" && $cross_worst < 0} { lappend failures "$check WNS across the tile edge [shown $cross_worst] ps" }

progress "slack done"
sta::redirect_string_begin
report_checks -path_delay $delay -through $boundary -format full_clock -digits 1
set worst_path [sta::redirect_string_end]
puts $report "\nworst $check path across the tile edge\n$worst_path"
sta::redirect_string_begin
report_checks -path_delay $delay -format full_clock -digits 1
set worst_path [sta::redirect_string_end]
puts $report "worst $check path\n$worst_path"

# ------------------------------------------------------------------
# Clock insertion and skew
# ------------------------------------------------------------------

# Insertion is read without the derates, as the tree's delay to each
# sink's active edge. Arrivals include the delay of the SDC's driving
# cell into the core_clk pin. The limit counts from the block's clock
# pin, so it is judged on the arrival less that delay; the driver's
# slew at the pin still shapes every later stage. The shift mode holds
# scan_en at 1, and OpenSTA then passes no clock through a clock gate,
# so the tree is measured in the func mode alone.
proc insertion {pin period} {
    set cell [get_property [$pin instance] ref_name]
    if {[regexp {^(SDFL|DFFL)} $cell]} {
        return [expr {[get_property $pin arrival_max_fall] - $period / 2.0}]
    }
    return [get_property $pin arrival_max_rise]
}

proc drive_delay {} {
    sta::redirect_string_begin
    report_checks -path_delay max -path_group core_clk -format full_clock -digits 3
    set text [sta::redirect_string_end]
    if {![regexp -line {^\s*([-0-9.]+)\s+[-0-9.]+\s+\^ core_clk \(in\)} $text -> delay]} {
        finish 1 "FAIL: $::mode $::corner: no core_clk pin arrival found in a core_clk path"
    }
    return $delay
}

# A sink's tree by stage: the spine from the block's pin to the first
# clock cell in a tile, the root from there (or from the pin, for a
# top sink) to the input of the buffer that drives the sink, and that
# leaf buffer. Times count from the clock edge that the sink takes.
proc clock_stages {title sink sink_pin drive_delay} {
    sta::redirect_string_begin
    report_checks -path_delay max -from $sink_pin -format full_clock_expanded -digits 3
    set text [sta::redirect_string_end]
    set edge ""
    set cells {}
    foreach line [split $text \n] {
        if {$edge eq "" && [regexp {^\s*[-0-9.]+\s+([-0-9.]+)\s+clock core_clk \((rise|fall) edge\)} $line -> edge]} continue
        if {$edge ne "" && [regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)} $line -> delay time pin master]} {
            lappend cells [list $pin $master $delay [expr {$time - $edge}]]
            if {$pin eq $sink} break
        }
    }
    if {[llength $cells] < 3 || [lindex $cells end 0] ne $sink} {
        finish 1 "FAIL: $::mode $::corner: no clock path found to the sink $sink"
    }
    set leaf      [lindex $cells end-1]
    set leaf_time [expr {[lindex $leaf 3] - [lindex $leaf 2]}]
    set sink_time [lindex $cells end 3]
    puts $::report [format "  %s, %s, by stage" $title $sink]
    set root_start $drive_delay
    foreach cell $cells {
        if {[regexp {^u_tile_[0-9]+/} [lindex $cell 0]]} {
            set root_start [expr {[lindex $cell 3] - [lindex $cell 2]}]
            puts $::report [format "    %-52s %7.1f ps" "spine, pin to [file dirname [lindex $cell 0]]" [expr {$root_start - $drive_delay}]]
            break
        }
    }
    puts $::report [format "    %-52s %7.1f ps" "root, to the input of [file dirname [lindex $leaf 0]]" [expr {$leaf_time - $root_start}]]
    puts $::report [format "    %-52s %7.1f ps" "leaf, to the sink" [expr {$sink_time - $leaf_time}]]
    puts $::report [format "    %-52s %7.1f ps" "from the pin" [expr {$sink_time - $drive_delay}]]
}

set clock_figures {}
set port_figures {}
if {$mode eq "func"} {
    unset_timing_derate
    set drive_delay [drive_delay]

    set flops {}
    set macros {}
    set latest ""
    set latest_tile ""
    set earliest ""
    foreach pin [all_registers -clock core_clk -clock_pins] {
        set cell [get_property [$pin instance] ref_name]
        if {[string match ICG* $cell]} continue
        set time [insertion $pin $core_period]
        if {$time eq "" || $time > 1e20} continue
        if {[string match fakeregfile* $cell]} { lappend macros $time } else { lappend flops $time }
        if {$latest eq "" || $time > [lindex $latest 0]} { set latest [list $time [get_full_name $pin] $pin] }
        if {[string match u_tile_* [get_full_name $pin]] && ($latest_tile eq "" || $time > [lindex $latest_tile 0])} {
            set latest_tile [list $time [get_full_name $pin] $pin]
        }
        if {$earliest eq "" || $time < [lindex $earliest 0]} { set earliest [list $time [get_full_name $pin]] }
    }
    progress "insertion done"
    if {![llength $flops]} { finish 1 "FAIL: $mode $corner: no clocked flop found" }
    if {$latest_tile eq ""} { finish 1 "FAIL: $mode $corner: no clocked flop found in a tile" }

    set all [concat $flops $macros]
    set maximum [tcl::mathfunc::max {*}$all]
    set minimum [tcl::mathfunc::min {*}$all]
    set skew [expr {$maximum - $minimum}]
    set flop_max [tcl::mathfunc::max {*}$flops]
    set flop_min [tcl::mathfunc::min {*}$flops]
    set macro_text "none"
    if {[llength $macros]} {
        set macro_text [format "%.1f to %.1f ps (estimate)" [tcl::mathfunc::min {*}$macros] [tcl::mathfunc::max {*}$macros]]
    }
    puts $report ""
    puts $report [format "clock insertion, no derate, with the SDC's clock driver (%.1f ps into the core_clk pin)" $drive_delay]
    puts $report [format "  flops          %6d   %7.1f to %7.1f ps" [llength $flops] $flop_min $flop_max]
    puts $report [format "  SRAM clock pins %5d   %s" [llength $macros] $macro_text]
    puts $report [format "  all sinks      %6d   max %7.1f ps (limit %.0f), %.1f ps from the pin, skew %6.1f ps (limit %.0f)" \
                      [llength $all] $maximum $insertion_limit [expr {$maximum - $drive_delay}] $skew $skew_limit]
    puts $report [format "  latest         %7.1f ps  %s" {*}[lrange $latest 0 1]]
    puts $report [format "  earliest       %7.1f ps  %s" {*}$earliest]
    clock_stages "latest sink" {*}[lrange $latest 1 2] $drive_delay
    clock_stages "latest tile sink" {*}[lrange $latest_tile 1 2] $drive_delay
    if {[llength $macros]} {
        puts $report "  figures that include SRAM clock pins rest on the typical-only SRAM view and are estimates"
    }
    set clock_figures [format "insertion %.1f ps (%.1f from the pin), skew %.1f ps%s" $maximum \
                           [expr {$maximum - $drive_delay}] $skew [expr {[llength $macros] ? " (SRAM pins est.)" : ""}]]
    set from_pin [expr {$maximum - $drive_delay}]
    if {$from_pin > $insertion_limit} { lappend failures [format "insertion %.1f ps from the pin over %.0f" $from_pin $insertion_limit] }
    if {$skew > $skew_limit} { lappend failures [format "skew %.1f ps over %.0f" $skew $skew_limit] }

    # --------------------------------------------------------------
    # Tile port registers against the spine registers facing them
    # --------------------------------------------------------------

    # The registers on both sides of each tile pin come from the list
    # that boundary_registers.py writes from the two netlists.
    if {![file isfile $boundary_file]} {
        finish 1 "FAIL: $mode $corner: missing input $boundary_file (written by scripts/boundary_registers.py)"
    }
    set facing_lists {}
    set listing [open $boundary_file]
    while {[gets $listing line] >= 0} {
        if {[llength $line] == 3} { dict lappend facing_lists [lindex $line 0] [lindex $line 1] [lindex $line 2] }
    }
    close $listing
    puts $report ""
    puts $report [format "%-9s %6s %6s %8s %8s %8s %17s %17s  %s" tile inside facing "min ps" "max ps" "spread" \
                      "inside ps" "facing ps" "falling-edge facing"]
    set port_worst 0.0
    for {set tile 0} {$tile < $tiles} {incr tile} {
        if {![dict exists $facing_lists u_tile_$tile]} {
            finish 1 "FAIL: $mode $corner: $boundary_file lists no registers of u_tile_$tile"
        }
        set times {}
        set side_times {inside {} facing {}}
        set falling {}
        set counts {0 0}
        foreach {side name} [dict get $facing_lists u_tile_$tile] {
            set index [expr {$side eq "inside" ? 0 : 1}]
            set cell [get_cells -quiet [string map {\\ \\\\ [ \\[ ] \\]} $name]]
            if {$cell eq ""} { finish 1 "FAIL: $mode $corner: boundary register $name not in the design" }
            set ref [get_property $cell ref_name]
            set clock_pin [get_pins -quiet -of_objects $cell -filter "name == CLK"]
            if {$clock_pin eq ""} { finish 1 "FAIL: $mode $corner: boundary register $name has no clock pin" }
            set time [insertion $clock_pin $core_period]
            if {[regexp {^(SDFL|DFFL)} $ref]} {
                lappend falling $time
                continue
            }
            lappend times $time
            dict lappend side_times $side $time
            lset counts $index [expr {[lindex $counts $index] + 1}]
        }
        if {[lindex $counts 0] == 0 || [lindex $counts 1] == 0} {
            finish 1 "FAIL: $mode $corner: no port registers found on both sides of u_tile_$tile"
        }
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        set spread [expr {$high - $low}]
        if {$spread > $port_worst} { set port_worst $spread }
        set falling_text "none"
        if {[llength $falling]} {
            set falling_text [format "%d, %.1f to %.1f ps" [llength $falling] [tcl::mathfunc::min {*}$falling] [tcl::mathfunc::max {*}$falling]]
        }
        set side_ranges {}
        foreach side {inside facing} {
            set values [dict get $side_times $side]
            lappend side_ranges [format "%.1f to %.1f" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
        }
        puts $report [format "u_tile_%-2d %6d %6d %8.1f %8.1f %8.1f %17s %17s  %s" $tile [lindex $counts 0] [lindex $counts 1] \
                          $low $high $spread {*}$side_ranges $falling_text]
    }
    set port_figures [format "port spread %.1f ps" $port_worst]
    if {$port_worst > $port_skew_target} {
        lappend failures [format "port register spread %.1f ps over %.0f" $port_worst $port_skew_target]
    }
}

# ------------------------------------------------------------------
# Registers left without a clock
# ------------------------------------------------------------------

set registers [llength [all_registers -edge_triggered]]
set clocked 0
foreach clock {core_clk cmd_clk} {
    incr clocked [llength [all_registers -edge_triggered -clock $clock]]
}
set unclocked [expr {$registers - $clocked}]
puts $report ""
puts $report [format "registers %d, clocked %d, without a clock %d" $registers $clocked $unclocked]
if {$unclocked && $mode eq "shift"} {
    puts $report "  in shift the clock gates' enables are held at 1, through which OpenSTA passes no clock"
}

# ------------------------------------------------------------------
# Result
# ------------------------------------------------------------------

set summary [format "%s %s: %s WNS %s TNS %.1f ps (crossing WNS %s TNS %.1f ps)" $mode $corner $check \
                 [shown $worst] $total [shown $cross_worst] $cross_total]
if {$unclocked} { set port_figures [string trimleft "$port_figures, $unclocked registers without a clock" ", "] }
foreach figure [list $clock_figures $port_figures] {
    if {$figure ne ""} { append summary ", $figure" }
}
if {[llength $failures]} {
    finish 1 "FAIL: $summary; [join $failures {; }]"
}
if {$trial} {
    finish 2 "TRIAL: $summary; the top has no extracted parasitics"
}
finish 0 "PASS: $summary"
