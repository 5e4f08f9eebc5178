# ==================================================================
# half_cycle.tcl
# Paths between opposite core_clk edges, grouped
# ==================================================================

# Run in sta from the repository's root, one session for each level,
# corner and duty setting:
#   LEVEL=tile|top|flat CORNER=slow|fast SDC_NO_DUTY=0|1 sta -exit scripts/half_cycle.tcl
# Inputs come from HALF_TILE_NETLIST, HALF_TILE_SPEF, HALF_TILE_LIB,
# HALF_TOP_NETLIST, HALF_TOP_SPEF and HALF_BOUNDARY_SPEF, as the level
# needs them, and the table goes to HALF_OUT.

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

proc finish {status message} {
    puts "half cycle: $message"
    if {[info exists ::report]} {
        puts $::report "\nhalf cycle: $message"
        close $::report
    }
    exit $status
}

set level     [setting LEVEL top]
set corner    [setting CORNER slow]
set with_duty [expr {![setting SDC_NO_DUTY 0]}]
set out_dir   [setting HALF_OUT build/checks/half_cycle]
set extra_sdc [setting HALF_EXTRA_SDC ""]
set run       ${level}_${corner}_[expr {$with_duty ? "duty" : "noduty"}]

# ------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------

if {$level ni {tile top flat} || $corner ni {slow fast}} {
    finish 1 "FAIL: LEVEL must be tile, top or flat and CORNER slow or fast (got $level, $corner)"
}
set mode func
set tiles 8
set trial 0
set tile_netlist  [setting HALF_TILE_NETLIST build/tile/final/rbf_tile.v]
set tile_spef     [setting HALF_TILE_SPEF build/tile/final/rbf_tile.spef]
set tile_lib      [setting HALF_TILE_LIB build/tile/views/rbf_tile_[expr {$corner eq "fast" ? "FF" : "SS"}].lib]
set top_netlist   [setting HALF_TOP_NETLIST build/top/final/rbf_top.v]
set top_spef      [setting HALF_TOP_SPEF build/top/final/rbf_top.spef]
set boundary_spef [setting HALF_BOUNDARY_SPEF $out_dir/boundary.spef]

set inputs [dict get [dict create \
    tile [list $tile_netlist $tile_spef] \
    top  [list $top_netlist $top_spef $tile_lib] \
    flat [list $top_netlist $top_spef $tile_netlist $tile_spef $boundary_spef]] $level]
if {$extra_sdc ne ""} { lappend inputs $extra_sdc }
foreach path $inputs {
    if {![file isfile $path]} { finish 1 "FAIL: $run: missing input $path" }
}

file mkdir $out_dir
set report [open $out_dir/$run.txt w]
foreach path $inputs {
    puts $report [format "input  %-40s %s" $path [clock format [file mtime $path] -format "%Y-%m-%d %H:%M" -gmt 1]]
}

# ------------------------------------------------------------------
# Design and constraints
# ------------------------------------------------------------------

# The SPEF is read again after the constraints, whose port loads the
# first reading does not see.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
if {$level eq "flat"} {
    source scripts/flat_design.tcl
    source constraints/rbf_top.sdc
    read_spef $top_spef
    read_spef $boundary_spef
} else {
    set use_sram_flavour [expr {$level eq "top"}]
    source flow/common/platform.tcl
    foreach library [expr {$corner eq "fast" ? $fast_libs : $slow_libs}] { read_liberty $library }
    if {$level eq "top"} {
        read_liberty $macro_lib
        read_liberty $tile_lib
    }
    set netlist [expr {$level eq "top" ? $top_netlist : $tile_netlist}]
    set spef    [expr {$level eq "top" ? $top_spef : $tile_spef}]
    read_verilog $netlist
    if {![link_design rbf_$level]} { finish 1 "FAIL: $run: rbf_$level does not link" }
    read_spef $spef
    source constraints/rbf_$level.sdc
    read_spef $spef
}
if {$extra_sdc ne ""} { source $extra_sdc }

set clock  [get_clocks core_clk]
set period [get_property $clock period]
set check  [expr {$corner eq "fast" ? "hold" : "setup"}]
set delay  [expr {$check eq "hold" ? "min" : "max"}]
puts $report [format "%-8s %s\n%-8s %s\n%-8s %s (%s)\n%-8s %s\n%-8s %.1f ps" level $level corner $corner check $check $delay \
                  "duty" [expr {$with_duty ? "on" : "off"}] core_clk $period]

# ------------------------------------------------------------------
# Opposite-edge paths
# ------------------------------------------------------------------

# The launch edge is read from the tag of the path's start, the capture
# edge from its check, so that every path the options select is checked
# against the edges it was selected for.
proc launch_edge {end} {
    set tag [[[$end path] start_path] tag]
    if {![regexp {^\d+ \S+ [\^v](?:min|max) (\S+) ([\^v]) } $tag -> clock edge]} {
        finish 1 "FAIL: $::run: no launch clock in the path tag '$tag'"
    }
    return "$clock $edge"
}

proc capture_edge {end} {
    set edge [$end target_clk_edge]
    return "[get_name [$edge clock]] [$edge transition]"
}

# Cell family and instance or port name with indices and synthesis
# suffixes taken out, and the pin for an endpoint
proc label {pin with_pin} {
    set name [get_full_name $pin]
    if {![string match */* $name]} {
        return [list port [regsub -all {[0-9]+} [regsub {\[[0-9]+\]$} $name ""] N]]
    }
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    set kind [regsub {x[0-9p]+(f)?_ASAP7_75t_[A-Z]+$} $master ""]
    set instance [regsub {\[[0-9]+\]$} [regsub -all {\$_[A-Z0-9_]+_$} [get_full_name $cell] ""] ""]
    set text [regsub -all {[0-9]+} $instance N]
    if {$with_pin || $kind eq $master} {
        append text / [regsub -all {[0-9]+} [regsub {\[[0-9]+\]$} [get_property $pin name] ""] N]
    }
    return [list $kind $text]
}

set directions {{rise>fall -rise_from -fall_to ^ v} {fall>rise -fall_from -rise_to v ^}}
set groups {}
set selected {}
foreach direction $directions {
    lassign $direction title from_option to_option from_edge to_edge
    dict set selected $title {}
    foreach end [find_timing_paths -path_delay $delay $from_option $clock $to_option $clock \
                     -group_path_count 10000000 -endpoint_path_count 1] {
        set launch [launch_edge $end]
        set capture [capture_edge $end]
        if {$launch ne "core_clk $from_edge" || $capture ne "core_clk $to_edge"} {
            finish 1 "FAIL: $run: $from_option $to_option selected a path from $launch to $capture at [get_full_name [$end pin]]"
        }
        set slack [expr {[$end slack] * 1e12}]
        set endpoint [get_full_name [$end pin]]
        if {[dict exists $selected $title $endpoint]} continue
        set start [get_property $end startpoint]
        dict set selected $title $endpoint [list $slack [get_full_name $start]]
        set key [list $title {*}[label $start 0] {*}[label [$end pin] 1]]
        lassign [expr {[dict exists $groups $key] ? [dict get $groups $key] : {0 1e30 {}}}] count worst worst_end
        if {$slack < $worst} { lassign [list $slack $endpoint] worst worst_end }
        dict set groups $key [list [incr count] $worst $worst_end]
    }
}

# ------------------------------------------------------------------
# Endpoints expected from the netlist
# ------------------------------------------------------------------

# Every endpoint that a rising core_clk register reaches and that is
# captured on the falling edge must be selected, and every core_clk
# endpoint captured on the rising edge that a falling-edge register
# reaches. The tiles' views at the top launch on the rising edge. A
# selected endpoint that no register reaches must start at a port.
set rising_launch  [all_registers -rise_clock core_clk -output_pins]
set falling_launch [all_registers -fall_clock core_clk -output_pins]
if {$level eq "top"} {
    set views [get_cells -filter "ref_name == rbf_tile"]
    if {[llength $views] != $tiles} { finish 1 "FAIL: $run: [llength $views] tile views, not $tiles" }
    lappend rising_launch {*}[get_pins -of_objects $views -filter "direction == output"]
}

proc names {pins} { lmap pin $pins { get_full_name $pin } }

set falling_capture [names [all_registers -fall_clock core_clk -data_pins]]
set rising_capture  [names [all_registers -rise_clock core_clk -data_pins]]
foreach pin [get_pins -quiet -hierarchical -of_objects [get_cells -quiet -hierarchical -filter "ref_name == fakeregfile_128x64"] \
                 -filter "direction == input"] {
    if {![get_property $pin is_register_clock]} { lappend rising_capture [get_full_name $pin] }
}
if {$level eq "top"} {
    foreach pin [get_pins -of_objects $views -filter "direction == input"] { lappend rising_capture [get_full_name $pin] }
}

# Output ports take their capture edge from their output delays, read
# back from the constraints as the timer holds them.
set constraints_copy $out_dir/$run.sdc
write_sdc -no_timestamp $constraints_copy
set output_max {}
set stream [open $constraints_copy]
foreach line [split [read $stream] \n] {
    if {[regexp {^set_output_delay (\S+) .*-clock \[get_clocks \{?core_clk\}?\](.*)\[get_ports (?:\{([^\}]+)\}|(\S+))\]\s*$} $line -> value options braced bare]} {
        set ports [expr {$braced ne "" ? $braced : $bare}]
        set side [expr {[string match *-clock_fall* $options] ? "falling_capture" : "rising_capture"}]
        lappend $side {*}$ports
        if {[string match *-max* $options]} {
            foreach port $ports { dict set output_max $port [expr {$value * ($value < 10 ? 1000.0 : 1.0)}] }
        }
    }
}
close $stream
file delete $constraints_copy

set falling_set [dict create {*}[concat {*}[lmap name $falling_capture { list $name 1 }]]]
set rising_set  [dict create {*}[concat {*}[lmap name $rising_capture { list $name 1 }]]]
set expected [dict create rise>fall {} fall>rise {}]
if {[llength $rising_launch]} {
    foreach name [names [get_fanout -from $rising_launch -endpoints_only -flat]] {
        if {[dict exists $falling_set $name]} { dict set expected rise>fall $name 1 }
    }
}
if {[llength $falling_launch]} {
    foreach name [names [get_fanout -from $falling_launch -endpoints_only -flat]] {
        if {[dict exists $rising_set $name]} { dict set expected fall>rise $name 1 }
    }
}

set failures {}
puts $report ""
puts $report [format "%-10s %12s %8s %8s %8s" edges "launch pins" expected selected ports]
foreach title {rise>fall fall>rise} launch [list $rising_launch $falling_launch] {
    set missing [lmap name [dict keys [dict get $expected $title]] {
        if {[dict exists $selected $title $name]} continue
        set name
    }]
    set from_ports 0
    set unreached {}
    dict for {name entry} [dict get $selected $title] {
        if {[dict exists $expected $title $name]} continue
        if {[string match */* [lindex $entry 1]]} { lappend unreached $name } else { incr from_ports }
    }
    if {[llength $unreached]} {
        lappend failures "$title: [llength $unreached] endpoints selected that no register of the launch edge reaches, such as [lindex $unreached 0]"
    }
    puts $report [format "%-10s %12d %8d %8d %8d" $title [llength $launch] [dict size [dict get $expected $title]] \
                      [dict size [dict get $selected $title]] $from_ports]
    if {[llength $missing]} {
        lappend failures "$title: [llength $missing] endpoints reached by the netlist but not selected, such as [lindex $missing 0]"
    }
}

# The top and the flat design have both directions through the SRAM
# launch flops. The tile has no path between opposite edges. Its
# half-cycle paths are its read outputs, which the spine takes on the
# falling edge, and their budget counts from the rising edge with half
# a period, the spine's 200 ps and the duty term added. They are listed
# as the tile's side of the rise>fall paths.
if {$level eq "tile"} {
    foreach title {rise>fall fall>rise} {
        if {[dict size [dict get $selected $title]]} { lappend failures "a $title path in the tile" }
    }
    set read_ports [get_ports {rd_en rd_addr_*}]
    set budget [expr {0.5 * $period + 200.0 + ($with_duty ? 0.02 * $period : 0.0)}]
    foreach port [names $read_ports] {
        if {![dict exists $output_max $port]} {
            lappend failures "no output -max on $port"
        } elseif {abs([dict get $output_max $port] - $budget) > 0.05} {
            lappend failures [format "%s output -max %.1f ps, not %.1f" $port [dict get $output_max $port] $budget]
        }
    }
    foreach end [find_timing_paths -path_delay $delay -to $read_ports -group_path_count 10000000 -endpoint_path_count 1] {
        set slack [expr {[$end slack] * 1e12}]
        set start [get_property $end startpoint]
        dict set selected rise>fall [get_full_name [$end pin]] [list $slack [get_full_name $start]]
        set key [list rise>fall {*}[label $start 0] {*}[label [$end pin] 1]]
        lassign [expr {[dict exists $groups $key] ? [dict get $groups $key] : {0 1e30 {}}}] count worst worst_end
        if {$slack < $worst} { lassign [list $slack [get_full_name [$end pin]]] worst worst_end }
        dict set groups $key [list [incr count] $worst $worst_end]
    }
    if {[dict size [dict get $selected rise>fall]] != [llength $read_ports]} {
        lappend failures "[dict size [dict get $selected rise>fall]] of [llength $read_ports] read outputs timed"
    }
    puts $report [format "read outputs %d, output -max %.1f ps expected" [llength $read_ports] $budget]
} else {
    foreach title {rise>fall fall>rise} {
        if {![dict size [dict get $selected $title]]} { lappend failures "no $title path found" }
    }
}

# ------------------------------------------------------------------
# Duty-cycle term
# ------------------------------------------------------------------

# The uncertainty on the worst path of each kind, opposite edges against
# the same edge, shows whether the constraints' duty term is in force.
proc uncertainty {args} {
    sta::redirect_string_begin
    report_checks -path_delay $::delay {*}$args -format full_clock -digits 3
    set text [sta::redirect_string_end]
    if {[regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+(?:inter-clock |clock )?uncertainty\s*$} $text -> value]} {
        return [expr {abs($value)}]
    }
    return ""
}

set same [uncertainty -rise_from $clock -rise_to $clock]
if {$same eq ""} { finish 1 "FAIL: $run: no uncertainty found on a rising-edge path" }
set term [expr {$with_duty ? 0.02 * $period : 0.0}]
puts $report ""
puts $report [format "uncertainty, same edge %.1f ps, duty term %.1f ps expected" $same $term]
foreach direction $directions {
    lassign $direction title from_option to_option
    if {$level eq "tile" || ![dict size [dict get $selected $title]]} continue
    set opposite [uncertainty $from_option $clock $to_option $clock]
    if {$opposite eq ""} { finish 1 "FAIL: $run: no uncertainty found on a $title path" }
    puts $report [format "uncertainty, %-9s %.1f ps" $title $opposite]
    if {abs($opposite - $same - $term) > 0.05} {
        lappend failures [format "%s uncertainty %.1f ps, not %.1f + %.1f" $title $opposite $same $term]
    }
}

# ------------------------------------------------------------------
# Table
# ------------------------------------------------------------------

puts $report ""
puts $report [format "%-9s %-18s %-44s %-18s %-44s %9s %9s  %s" edges "launch cell" launch "capture cell" capture \
                  endpoints "worst ps" "worst endpoint"]
set rows [lsort -index 0 -decreasing [lsort -real -index 6 [lmap {key value} $groups { list {*}$key {*}$value }]]]
foreach row $rows {
    lassign $row title launch_kind launch capture_kind capture count slack endpoint
    puts $report [format "%-9s %-18s %-44s %-18s %-44s %9d %9.1f  %s" $title $launch_kind $launch $capture_kind $capture \
                      $count $slack $endpoint]
}

set figures {}
set columns {}
foreach title {rise>fall fall>rise} {
    set ends [dict get $selected $title]
    if {![dict size $ends]} {
        lappend figures "$title none"
        lappend columns 0 -
        continue
    }
    set least [tcl::mathfunc::min {*}[lmap {name entry} $ends { lindex $entry 0 }]]
    lappend figures [format "%s %d endpoints, worst %.1f ps" $title [dict size $ends] $least]
    lappend columns [dict size $ends] [format %.1f $least]
    if {$least < 0} {
        set text [format "%s %s slack %.1f ps" $title $check $least]
        if {$with_duty} { lappend failures "negative $text" } else { puts $report "note: negative $text without the duty term" }
    }
}

# One row of the summary table that the make target gathers
puts $report [format "\nsummary  %-5s %-6s %-6s %-4s %9s %9s %9s %9s  %s" $level $corner $check \
                  [expr {$with_duty ? "on" : "off"}] {*}$columns [expr {[llength $failures] ? "FAIL" : "PASS"}]]

set summary "$level $corner [expr {$with_duty ? "duty" : "no duty"}] $check: [join $figures {; }]"
if {[llength $failures]} {
    finish 1 "FAIL: $summary; [join $failures {; }]"
}
finish 0 "PASS: $summary"
