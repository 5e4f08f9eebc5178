# ==================================================================
# cts.tcl
# Beamformer top clock trunk, H-tree, row trees and repair
# ==================================================================

source flow/top/settings.tcl
source flow/top/views.tcl
source flow/top/clock_sinks.tcl
source flow/top/groups.tcl
source $::env(TOOL_HOOKS)

read_db $build_dir/3_place.odb
read_sdc $sdc_file
source $rc_file
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set db     [ord::get_db]
set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
proc dbu {value} { return [expr {round($value * $::micron)}] }
proc um {value} { return [expr {double($value) / $::micron}] }

# ------------------------------------------------------------------
# Rows, taps and the centre line
# ------------------------------------------------------------------

# A row's tap stands on the centre line at the height of its tiles'
# clock pins.
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tile_master && [regexp {u_tile_(\d+)$} [$inst getName] -> patch]} {
        dict set tiles $patch $inst
    }
}
set tap_y {}
for {set row 0} {$row < $rows} {incr row} {
    set box [[[dict get $tiles [expr {2 * $row}]] findITerm core_clk] getBBox]
    lappend tap_y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set centre_x [expr {([um [[[dict get $tiles 0] getBBox] xMax]] + [um [[[dict get $tiles 1] getBBox] xMin]]) / 2.0}]
set row_pitch [expr {([lindex $tap_y end] - [lindex $tap_y 0]) / ($rows - 1)}]
set split_y [expr {([lindex $tap_y 1] + [lindex $tap_y 2]) / 2.0}]

set clock_port [$block findBTerm core_clk]
set pin_box [$clock_port getBBox]
set pin_y [um [$pin_box yMax]]

# ------------------------------------------------------------------
# Sinks by row
# ------------------------------------------------------------------

set clock_net [$clock_port getNet]
set element_registers [port_registers $block {elem_*}]
set sample_registers  [port_registers $block {smp_*}]
set port_group {}
foreach inst $element_registers { dict set port_group [$inst getName] south }
foreach inst $sample_registers  { dict set port_group [$inst getName] north }

proc nearest_row {y} {
    set best 0
    for {set row 1} {$row < $::rows} {incr row} {
        if {abs([lindex $::tap_y $row] - $y) < abs([lindex $::tap_y $best] - $y)} { set best $row }
    }
    return $best
}

# The spine registers that face a row's tiles go on that row's facing
# tree, wherever they are placed.
set facing_row {}
for {set row 0} {$row < $rows} {incr row} {
    foreach inst [facing_registers $row] { dict set facing_row [$inst getName] $row }
}

set row_sinks    {}
set facing_sinks {}
set port_sinks   {south {} north {}}
set ram_pins    {}
set tile_pins   {}
foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$master eq $ram_master} {
        lappend ram_pins $iterm
    } elseif {$master eq $tile_master} {
        regexp {u_tile_(\d+)$} [$inst getName] -> patch
        dict set tile_pins $patch $iterm
    } elseif {[dict exists $port_group [$inst getName]]} {
        dict lappend port_sinks [dict get $port_group [$inst getName]] $iterm
    } elseif {[dict exists $facing_row [$inst getName]]} {
        dict lappend facing_sinks [dict get $facing_row [$inst getName]] $iterm
    } else {
        lassign [$inst getLocation] x y
        dict lappend row_sinks [nearest_row [um $y]] $iterm
    }
    $iterm disconnect
}
puts [format "cts: %d row sinks, %d facing sinks, %d element and %d sample registers, %d SRAM clock pins, %d tile pins" \
    [llength [concat {*}[dict values $row_sinks]]] [llength [concat {*}[dict values $facing_sinks]]] \
    [llength [dict get $port_sinks south]] [llength [dict get $port_sinks north]] [llength $ram_pins] [dict size $tile_pins]]

# ------------------------------------------------------------------
# Placed clock cells
# ------------------------------------------------------------------

set placed_cells {}
set placed_nets  {}

# One buffer centred on (x, y), fed by the net given; returns the net
# that it drives. The net takes a suffix, because a netlist reader
# refuses a cell and a net of one name.
proc clock_cell {name master x y input} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    set cell [$inst getMaster]
    $inst setLocation [expr {[dbu $x] - [$cell getWidth] / 2}] [expr {[dbu $y] - [$cell getHeight] / 2}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $::block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    lappend ::placed_cells $inst
    lappend ::placed_nets $output
    return $output
}

# Buffers evenly spaced along the centre line from y0 (exclusive) to
# y1 (inclusive), at most $trunk_step apart.
proc centre_run {prefix y0 y1 input} {
    set stages [expr {max(1, int(ceil(abs($y1 - $y0) / $::trunk_step - 1e-6)))}]
    set net $input
    for {set stage 1} {$stage <= $stages} {incr stage} {
        set y [expr {$y0 + ($y1 - $y0) * $stage / double($stages)}]
        set net [clock_cell ${prefix}_$stage $::trunk_buffer $::centre_x $y $net]
    }
    return $net
}

# ------------------------------------------------------------------
# Trunk and H-tree
# ------------------------------------------------------------------

# Trunk from the pin to the split between rows 1 and 2, then branches
# of one row pitch to the midpoints of rows 0-1 and 2-3, then half a
# pitch to each tap. Every tap is as far from the split as the others
# and has as many stages.
set trunk_first_y [expr {$pin_y + 2.0}]
set trunk_root [clock_cell clk_trunk_0 $trunk_buffer $centre_x $trunk_first_y $clock_net]
set split [centre_run clk_trunk $trunk_first_y $split_y $trunk_root]
set taps {}
foreach {side sign} {south -1 north 1} {
    set middle_y [expr {$split_y + $sign * $row_pitch}]
    set middle [centre_run clk_branch_$side $split_y $middle_y $split]
    foreach {half half_sign} {0 -1 1 1} {
        set row [expr {$side eq "south" ? $half : 2 + $half}]
        dict set taps $row [centre_run clk_row_$row $middle_y [lindex $tap_y $row] $middle]
    }
}

# ------------------------------------------------------------------
# Row taps
# ------------------------------------------------------------------

# Each tap drives a buffer beside each tile's clock pin, inside the
# tile's feeder strip, and the root of the row's own tree. The element
# and sample bus registers get roots of their own on rows 0 and 3.
set local_roots {}
for {set row 0} {$row < $rows} {incr row} {
    set tap [dict get $taps $row]
    foreach patch [list [expr {2 * $row}] [expr {2 * $row + 1}]] {
        set pin [dict get $tile_pins $patch]
        set box [$pin getBBox]
        set side [expr {$patch % 2 ? 1 : -1}]
        set x [expr {[um [expr {([$box xMin] + [$box xMax]) / 2}]] - $side * 2.0}]
        set feed [clock_cell clk_tile_$patch $tile_feed_buffer $x [lindex $tap_y $row] $tap]
        $pin connect $feed
        set group [$block findGroup strip_$patch]
        if {$group ne "NULL"} { $group addInst [$block findInst clk_tile_$patch] }
    }
    set root [clock_cell clk_local_$row $clock_root_buffer $centre_x [expr {[lindex $tap_y $row] + 1.0}] $tap]
    foreach iterm [dict get $row_sinks $row] { $iterm connect $root }
    dict set local_roots $row $root
}

proc centroid {iterms} {
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs [um $x]
        lappend ys [um $y]
    }
    return [list [mean $xs] [mean $ys]]
}

set port_roots {}
foreach {group row} {south 0 north 3} {
    set sinks [dict get $port_sinks $group]
    if {![llength $sinks]} { error "cts.tcl: no $group bus registers found" }
    lassign [centroid $sinks] x y
    set root [clock_cell clk_port_$group $clock_root_buffer $x $y [dict get $taps $row]]
    foreach iterm $sinks { $iterm connect $root }
    dict set port_roots $group $root
}

set facing_roots {}
for {set row 0} {$row < $rows} {incr row} {
    set sinks [dict get $facing_sinks $row]
    lassign [centroid $sinks] x y
    set root [clock_cell clk_facing_$row $clock_root_buffer $x $y [dict get $taps $row]]
    foreach iterm $sinks { $iterm connect $root }
    dict set facing_roots $row $root
}

# The vertical runs keep to M7. A tap's own net runs across to the
# tile feeds and the roots, so it may take M6 too.
set tap_nets [lmap net [dict values $taps] {$net getName}]
foreach net $placed_nets {
    set name [$net getName]
    if {$name in $tap_nets} {
        keep_net_on_layers $feed_layers $name
    } elseif {[regexp {^clk_(trunk|branch|row)_} $name]} {
        keep_net_on_layers $trunk_layer $name
    }
}
global_connect

# ------------------------------------------------------------------
# Row and port trees
# ------------------------------------------------------------------

# The trees are built below the roots and below every clock gate. The
# SRAM clock pins are off the net meanwhile, so that the builder puts
# them on no tree of their own.
set gated {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    lappend gated [[[$inst findITerm GCLK] getNet] getName]
}
set tree_nets [concat [lmap net [dict values $local_roots] {$net getName}] \
                      [lmap net [dict values $port_roots] {$net getName}] \
                      [[[$block findBTerm cmd_clk] getNet] getName]]

# The gated trees are built first. Built together with the roots, they
# came 110 to 250 ps after the free registers, since the builder
# weighs the time behind a gate only where that tree already stands.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -max_skew $clock_max_skew -max_slew $clock_max_slew -clk_nets $gated
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -max_skew $clock_max_skew -max_slew $clock_max_slew -clk_nets $tree_nets

# The facing trees set the spread across the tile edge, so they are
# built on their own to a tighter skew.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -max_skew $facing_max_skew -max_slew $clock_max_slew \
    -clk_nets [lmap net [dict values $facing_roots] {$net getName}]

source flow/top/synchronizers.tcl
puts "cts: [share_sync_leaves $block] synchronizer stages moved to their first stage's leaf"

# ------------------------------------------------------------------
# SRAM clock pins on the register tree
# ------------------------------------------------------------------

# Each SRAM clock pin gets a buffer of its own beside it, fed from the
# net that feeds the nearest ungated leaf buffer of its row's facing
# tree, which also clocks its read registers, so that it sits at the
# leaf's level. Hung on a leaf net itself, its 25 fF
# held that leaf up to 70 ps late.
foreach iterm $ram_pins {
    set inst [$iterm getInst]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 1e30
    regexp {u_ram_p(\d+)_m(\d+)} [$inst getName] -> patch macro
    foreach leaf [ungated_leaves [dict get $facing_roots [expr {$patch / 2}]]] {
        lassign [[[$leaf getFirstOutput] getInst] getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    set leaf_buffer [[$best getFirstOutput] getInst]
    set parent [[$leaf_buffer findITerm A] getNet]
    set name clk_ram_p${patch}_m${macro}_[[$iterm getMTerm] getName]
    set side [expr {[um $x] < $centre_x ? -1 : 1}]
    set net [clock_cell $name $ram_clock_buffer [expr {[um $x] + $side * 1.5}] [um $y] $parent]
    $iterm connect $net
    set group [$block findGroup strip_$patch]
    if {$group ne "NULL"} { $group addInst [$block findInst $name] }
}

# ------------------------------------------------------------------
# Delays to the targets
# ------------------------------------------------------------------

# Arrivals are read at SS without derates. Delay buffers go in ahead
# of a root, one at a time. The rows are matched to within half a
# stage; the trunk and the bus registers stop short of their aim
# rather than pass it, since the 595 ps limit lies just beyond.
set_timing_derate -early -cell_delay 1.0
set_timing_derate -late  -cell_delay 1.0
set_timing_derate -early -net_delay  1.0
set_timing_derate -late  -net_delay  1.0
estimate_parasitics -placement

set clock_estimate -placement
set delay_count    0
set delay_limit    140

# Rows first, since the trunk delay shifts every row alike.
set delay_report [open $build_dir/reports/4_cts.delays.txt w]
puts $delay_report [format "%-10s %10s %10s %10s %8s %8s  %s" root tile_pin_ps target_ps reached_ps row_stages tile_stages "gaps ps"]
set stage_delay 15.0
set matched {}
for {set row 0} {$row < $rows} {incr row} {
    dict set matched $row [match_row $row]
}

# Trunk: the tile pins to their target.
set all_patches [dict keys $tiles]
set before [tile_pin_mean $all_patches]
set tile_aim [expr {$tile_pin_target - $tile_route_allowance}]
while {[tile_pin_mean $all_patches] + $stage_delay <= $tile_aim} {
    delay_ahead [$block findInst clk_trunk_0]
}
set tile_arrival [tile_pin_mean $all_patches]
puts [format "cts: tile pins from %.1f to %.1f ps at SS, aimed at %.1f" $before $tile_arrival $tile_aim]

dict for {row item} $matched {
    lassign $item facing row_stages tile_stages gaps
    set patches [list [expr {2 * $row}] [expr {2 * $row + 1}]]
    set target [mean [lmap patch $patches {tile_port_arrival $patch}]]
    puts $delay_report [format "%-10s %10.1f %10.1f %10.1f %8d %8d  %s" facing_$row [tile_pin_mean $patches] $target \
        [sink_mean $facing] $row_stages $tile_stages [lmap gap $gaps {format %.1f $gap}]]
}

# The rest of each row's registers to the level of its facing tree,
# in whole stages and never past it.
dict for {row item} $matched {
    set facing [lindex $item 0]
    set root [$block findInst clk_local_$row]
    set insts [lmap iterm [dict get $row_sinks $row] {$iterm getInst}]
    set stages 0
    while {[sink_mean $insts] + $stage_delay <= [sink_mean $facing]} {
        delay_ahead $root
        incr stages
    }
    puts $delay_report [format "%-10s %10s %10.1f %10.1f %8d %8s" local_$row - [sink_mean $facing] [sink_mean $insts] $stages -]
}

# Bus registers to the target of the bus budgets.
set port_aim [expr {$port_register_target - $clock_route_allowance}]
foreach group {south north} {
    set insts [lmap iterm [dict get $port_sinks $group] {$iterm getInst}]
    set root [$block findInst clk_port_$group]
    set stages 0
    while {1} {
        set arrival [sink_mean $insts]
        if {$arrival + $stage_delay > $port_aim} break
        delay_ahead $root
        incr stages
    }

    # The root's size takes up part of what is left of a stage. Whole
    # stages alone left the sample bus registers 13 ps short of the aim
    # on a row pitch of 92.9 um, and the largest root took 5 ps of it.
    size_to_gap $root $facing_root_sizes [list apply {{insts aim} {expr {[sink_mean $insts] - $aim}}} $insts $port_aim]
    puts $delay_report [format "%-10s %10s %10s %10.1f %10.1f %8d %8s" port_$group - - $port_aim \
        [sink_mean $insts] $stages -]
}
puts $delay_report [format "\nstage delay %.1f ps, %d delay buffers" $stage_delay $delay_count]
close $delay_report

# The placed cells, the delay buffers and their nets stay as built.
foreach inst [$block getInsts] {
    if {[string match clk_* [$inst getName]]} {
        set_dont_touch [string map {\\ \\\\ [ \\[ ] \\]} [$inst getName]]
    }
}
write_db $build_dir/4_1_cts.odb

# ------------------------------------------------------------------
# Scan chains by clock leaf
# ------------------------------------------------------------------

source flow/top/scan_restitch.tcl
puts "cts: [guard_synchronizers $block core_clk] core_clk synchronizers kept from the repairs"

# The reset ports and scan_en keep their buffers. The repair behind the
# tree once took the one on cmd_rst_n, and sign-off wants a buffer at
# every port that switches.
foreach port {core_rst_n cmd_rst_n scan_en} {
    set loads [[[$block findBTerm $port] getNet] getITerms]
    set inst [[lindex $loads 0] getInst]
    if {[llength $loads] != 1 || ![string match BUF* [[$inst getMaster] getName]]} {
        error "cts.tcl: $port does not drive one buffer"
    }
    $inst setDoNotTouch 1
}

# ------------------------------------------------------------------
# Constraints behind the tree
# ------------------------------------------------------------------

# Port delays now count from the registers' mean clock arrival.
set ::clock_tree_built 1
source $sdc_file

# ------------------------------------------------------------------
# Timing repair: setup at SS, hold at FF, in every mode
# ------------------------------------------------------------------

# Sign-off counts no crosstalk, and the router's cures for nets into
# and over the tiles took 6,500 buffers at the global route.
repair_without_noise_cures

estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $slew_margin -case_ports
source $sdc_file
estimate_parasitics -placement
repair_timing -setup -setup_margin $cts_setup_margin

# Capture gets no setup repair here, since the falling-edge flops'
# scan_en branch meets it. The repair sizes every cell together, and
# for 8 ends short of its margin it resized 1,660 cells, after which
# the hold repair needed more delay cells. The repair on extracted
# wires still covers capture.

# The delay cells serve hold repair alone. Free for the repairs of
# slew and setup, one of them drove a 40 fF wire at a 746 ps slew.
unset_dont_use $hold_cells
source flow/top/driver_delays.tcl
repair_timing -hold -hold_margin $cts_hold_margin -setup_margin $hold_setup_margin

# The paths from scan_en are timed in capture, and the shift paths in
# shift, since func ties scan_en low.
foreach mode {capture shift} {
    set ::SIGNOFF_MODE $mode
    unset_case_analysis [get_ports scan_en]
    source $sdc_file
    repair_timing -hold -hold_margin $cts_hold_margin -setup_margin $hold_setup_margin
}
set ::SIGNOFF_MODE func
source $sdc_file

# ------------------------------------------------------------------
# Detailed placement
# ------------------------------------------------------------------

puts "cts: [join_groups $block $strip_join_passes $strip_join_fanout] repair cells joined the fenced groups"
detailed_placement
optimize_mirroring
check_placement -verbose
write_db $build_dir/4_cts.odb

estimate_parasitics -placement
set stage 4_cts
source flow/common/report.tcl
source flow/top/clock_report.tcl
