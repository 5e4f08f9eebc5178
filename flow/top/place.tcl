# ==================================================================
# place.tcl
# Beamformer top global and detailed placement
# ==================================================================

source flow/top/settings.tcl
source flow/common/setup.tcl

read_liberty $macro_lib
if {[info exists ::env(TILE_LIB)] && $::env(TILE_LIB) ne ""} { read_liberty $::env(TILE_LIB) }
read_db $build_dir/2_scan.odb
read_sdc $sdc_file
source $rc_file
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# ------------------------------------------------------------------
# Feeder strips
# ------------------------------------------------------------------

# A patch's feeder and the launch and capture flops of its two macros
# are fenced into the strip between its SRAM pair and its tile. Left
# free, the placer drew the feeders one row towards the die's middle,
# along the element bus. The fences are drawn here, after the scan
# swap, because a swapped flop is a new instance outside any group.
# The placer keeps every other cell out of a fenced strip, so the
# unnamed cells that a strip's members alone reach (the inverters on
# the flops' QN, the feeders' logic) are drawn into its group as well.
# Left out, they went to the centre channel, and about 5,000 nets
# crossed the SRAM columns.
set block [ord::get_db_block]
set tile_boxes {}
set ram_boxes  {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $tile_master && [regexp {u_tile_(\d+)$} [$inst getName] -> patch]} {
        dict set tile_boxes $patch [$inst getBBox]
    } elseif {$master eq $ram_master && [regexp {u_ram_p(\d+)_m} [$inst getName] -> patch]} {
        dict set ram_boxes $patch [$inst getBBox]
    }
}

# Lowest and highest edge of the SRAM macros of the patches given
proc pair_span {block patches} {
    set low  [[$block getCoreArea] yMax]
    set high [[$block getCoreArea] yMin]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::ram_master || ![regexp {^u_ram_p(\d+)_m} [$inst getName] -> patch]} continue
        if {$patch ni $patches} continue
        set low  [expr {min($low, [[$inst getBBox] yMin])}]
        set high [expr {max($high, [[$inst getBBox] yMax])}]
    }
    return [list $low $high]
}

# The bottom row's strips start above its SRAM pairs, and the room
# below them across the spine goes to the sequencer's fence.
lassign [pair_span $block {0 1}] ram_bottom
set south_top [expr {$ram_bottom - round($ram_halo * [$block getDbUnitsPerMicron])}]

set strips {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} continue
    set name [$inst getName]
    if {![regexp {^g_feeder\\?\[(\d+)\\?\]\.} $name -> patch] &&
        ![regexp {^u_ram_p(\d+)_m\d+\.} $name -> patch]} continue
    if {![dict exists $strips $patch]} {
        set tile_box [dict get $tile_boxes $patch]
        set ram_box  [dict get $ram_boxes $patch]
        if {[$tile_box xMax] <= [$ram_box xMin]} {
            set x0 [$tile_box xMax]
            set x1 [$ram_box xMin]
        } else {
            set x0 [$ram_box xMax]
            set x1 [$tile_box xMin]
        }
        set y0 [expr {$patch < 2 ? max([$tile_box yMin], $south_top) : [$tile_box yMin]}]
        set region [odb::dbRegion_create $block strip_$patch]
        $region setRegionType EXCLUSIVE
        odb::dbBox_create $region $x0 $y0 $x1 [$tile_box yMax]
        dict set strips $patch [odb::dbGroup_create $region strip_$patch]
    }
    [dict get $strips $patch] addInst $inst
}
if {[dict size $strips] != [dict size $tile_boxes]} {
    error "place.tcl: feeders of [dict size $strips] patches found for [dict size $tile_boxes] tiles"
}

# ------------------------------------------------------------------
# Command side at the north end
# ------------------------------------------------------------------

# The command receiver and the packet FIFO are fenced into the north
# end of the spine: the channel below the top row and the centre
# channel beside its SRAM pairs, above the row's clock tap, whose
# cells keep the channel below it. Left free, they settled in the die's
# middle, between the command pins and the sequencer, and took the
# command clock's tree there.
set top_row [expr {[dict size $tile_boxes] - 2}]
set north_box [dict get $tile_boxes $top_row]
set below_box [dict get $tile_boxes [expr {$top_row - 2}]]
set west_ram  [dict get $ram_boxes $top_row]
set east_ram  [dict get $ram_boxes [expr {$top_row + 1}]]
set halo [expr {round($ram_halo * [$block getDbUnitsPerMicron])}]
set north_region [odb::dbRegion_create $block command_side]
$north_region setRegionType EXCLUSIVE
odb::dbBox_create $north_region [$north_box xMax] [$below_box yMax] \
    [[dict get $tile_boxes [expr {$top_row + 1}]] xMin] [$north_box yMin]

# With narrow row channels the fence also takes the gap between the
# two rows' SRAM pairs, from strip to strip.
lassign [pair_span $block [list [expr {$top_row - 2}] [expr {$top_row - 1}]]] -> pair_top
lassign [pair_span $block [list $top_row [expr {$top_row + 1}]]] pair_bottom
if {$pair_top + $halo < [$below_box yMax]} {
    odb::dbBox_create $north_region [$west_ram xMin] [expr {$pair_top + $halo}] [$east_ram xMax] [$below_box yMax]
}
if {$pair_bottom - $halo > [$north_box yMin]} {
    odb::dbBox_create $north_region [$west_ram xMin] [$north_box yMin] [$east_ram xMax] [expr {$pair_bottom - $halo}]
}
set tap_box [[[$block findInst u_tile_$top_row] findITerm core_clk] getBBox]
set tap_clear [expr {[$tap_box yMax] + round($command_tap_clearance * [$block getDbUnitsPerMicron])}]
odb::dbBox_create $north_region [expr {[$west_ram xMax] + $halo}] $tap_clear \
    [expr {[$east_ram xMin] - $halo}] [[$block getCoreArea] yMax]
set command_side [odb::dbGroup_create $north_region command_side]
set command_cells 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    if {![regexp {^u_(cmd_receiver|packet_fifo)\.} [$inst getName]]} continue
    $command_side addInst $inst
    incr command_cells
}
if {!$command_cells} { error "place.tcl: no command receiver or packet FIFO cells found" }

# The top row's hop registers face its tiles and join the fence, which
# holds the gap below that row's SRAM pairs. Kept out of it, they
# settled 80 um south by row 2, and their leaf of the facing tree came
# 20 ps after the rest, past the 20 ps spread across the tile edge.
set top_hop 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    if {![string match "u_row_[expr {$rows - 1}].*" [$inst getName]]} continue
    $command_side addInst $inst
    incr top_hop
}
if {!$top_hop} { error "place.tcl: no hop registers of the top row found" }

# The sequencer and the element input stage are fenced into the south
# end in the same way: under the bottom row's SRAM pairs, across the
# spine, and up the centre channel to below that row's clock tap.
# Stretched between the south and the fenced command side, the
# sequencer's own paths missed setup by 386 ps on the global routes.
# Held between the strips under a tile of 86.4 um, the fence's box was
# 7.6 um high, its cells climbed the arm, and the global route there
# overflowed by 53 tracks.
set west_ram [dict get $ram_boxes 0]
set east_ram [dict get $ram_boxes 1]
set south_region [odb::dbRegion_create $block sequencer_side]
$south_region setRegionType EXCLUSIVE
odb::dbBox_create $south_region [[dict get $tile_boxes 0] xMax] [[$block getCoreArea] yMin] \
    [[dict get $tile_boxes 1] xMin] $south_top
set sequencer_side [odb::dbGroup_create $south_region sequencer_side]
set sequencer_cells 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    if {![regexp {^u_(sequencer|elem_input)\.} [$inst getName]]} continue
    $sequencer_side addInst $inst
    incr sequencer_cells
}
if {!$sequencer_cells} { error "place.tcl: no sequencer or element input cells found" }

source flow/top/groups.tcl
set joined [join_groups $block $strip_join_passes $strip_join_fanout]
puts "place: $command_cells command side and $sequencer_cells sequencer side cells fenced, $joined unnamed cells joined the fenced groups"

# ------------------------------------------------------------------
# Global placement and scan chains
# ------------------------------------------------------------------

# The shared tie-off of the SI pins gives way to the chains after
# global placement. Buffered by the timing-driven placer, it left 245
# buffers without a load.
set_dont_touch [get_nets scan_tie_low]
global_placement -timing_driven -routability_driven \
    -density $place_density -random_seed $place_seed
unset_dont_touch [get_nets scan_tie_low]
source flow/top/scan_stitch.tcl
write_db $build_dir/3_1_global.odb

# ------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------

# Groups stand where a late change of the data flow would need gates:
# in each feeder strip at its tile's control pins, under the SRAM pairs
# beside the sequencer and the element input stage, at the command
# receiver and the packet FIFO, and at each output merge stage. None
# goes into the centre channel of row 0, where the buses from the south
# end turn north and the global route is fullest. A group inside a
# fence joins the fence's group.
source flow/common/spares.tcl

# The centre of the cell nearest to the centroid of the cells whose
# names match, so that a group stands among them even where they
# straddle two fence boxes
proc cell_centre {block pattern} {
    set centres {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE" || ![regexp $pattern [$inst getName]]} continue
        set box [$inst getBBox]
        lappend centres [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    }
    if {![llength $centres]} { error "place.tcl: no cells match $pattern" }
    set x [expr {[tcl::mathop::+ {*}[lmap centre $centres { lindex $centre 0 }]] / [llength $centres]}]
    set y [expr {[tcl::mathop::+ {*}[lmap centre $centres { lindex $centre 1 }]] / [llength $centres]}]
    set best [lindex $centres 0]
    foreach centre $centres {
        lassign $centre cx cy
        if {abs($cx - $x) + abs($cy - $y) < abs([lindex $best 0] - $x) + abs([lindex $best 1] - $y)} { set best $centre }
    }
    return $best
}

proc fence_at {block x y} {
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                return [$block findGroup [$region getName]]
            }
        }
    }
    return ""
}

# A site of group NAME centred on (X, Y) in database units, its flop
# on the clock of port CLOCK
proc spare_site {block name x y {clock core_clk}} {
    global spare_row_width micron
    set left   [expr {double($x) / $micron - $spare_row_width / 2}]
    set bottom [expr {double($y) / $micron - 0.405}]
    return [list $name $left $bottom [fence_at $block $x $y] $clock]
}

set micron [$block getDbUnitsPerMicron]
set spare_sites {}

# Feeder strips, at the height of each tile's arm and write pins
foreach patch [lsort -integer [dict keys $strips]] {
    set tile [$block findInst u_tile_$patch]
    set pin_y [expr {([[[$tile findITerm seq_arm] getBBox] yMin] + [[[$tile findITerm cfg_write] getBBox] yMax]) / 2}]
    set ram_box [dict get $ram_boxes $patch]
    set tile_box [dict get $tile_boxes $patch]
    set strip_x [expr {([$tile_box xMax] <= [$ram_box xMin] ? [$tile_box xMax] + [$ram_box xMin] : [$ram_box xMax] + [$tile_box xMin]) / 2}]
    lappend spare_sites [spare_site $block spare_strip_$patch $strip_x $pin_y]
}

# South end, two groups a side under the bottom SRAM pairs, clear of
# the centre channel. They stand one above the other at the middle of
# each SRAM column: side by side they took 7.5 of the column's 8.36 um,
# and legalisation among the sequencer's cells pushed the outer ones
# past the column's edge.
set band_y [expr {([[$block getCoreArea] yMin] + $ram_bottom - $halo) / 2}]
set stack [expr {round($spare_stack_pitch * $micron / 2)}]
foreach {side patch} {west 0 east 1} {
    set column [dict get $ram_boxes $patch]
    set x [expr {([$column xMin] + [$column xMax]) / 2}]
    foreach index {0 1} sign {1 -1} {
        lappend spare_sites [spare_site $block spare_south_${side}_$index $x [expr {$band_y + $sign * $stack}]]
    }
}

# North end, at the command receiver, whose flop is on cmd_clk, and
# at the packet FIFO
lassign [cell_centre $block {^u_cmd_receiver\.}] x y
lappend spare_sites [spare_site $block spare_receiver $x $y cmd_clk]
lassign [cell_centre $block {^u_packet_fifo\.}] x y
lappend spare_sites [spare_site $block spare_fifo $x $y]

# Output merge stages
for {set stage 0} {$stage < $rows} {incr stage} {
    lassign [cell_centre $block "^g_merge\\\\?\\\[$stage\\\\?\\\]\\."] x y
    # Row 0's centre channel stays clear of spares: its buses from the
    # south end turn north there. The first stage's cells end at the
    # channel's north end on a row pitch of 90.72 um, so its group
    # stands in the row channel just above.
    set clear_y [expr {[[dict get $tile_boxes 0] yMax] + round($spare_clearance * $micron)}]
    if {$x > [[dict get $ram_boxes 0] xMax] && $x < [[dict get $ram_boxes 1] xMin] && $y < $clear_y} {
        set y $clear_y
    }
    lappend spare_sites [spare_site $block spare_merge_$stage $x $y]
}
place_spares $spare_sites core_clk

# Every port gets a buffer of its own; the scan ports joined a chain's
# first flop or a tile's scan pin directly.
buffer_ports

# buffer_ports leaves out the inputs under case analysis. scan_en
# switches in the capture mode, so it gets its buffer here.
insert_buffer -buffer_cell $scan_enable_buffer -net [[[$block findBTerm scan_en] getNet] getName] \
    -buffer_name input

# The falling-edge flops' pins take a shallow branch of their own.
source flow/top/scan_enable.tcl
set scan_enable_root [scan_enable_root $block scan_en]
lassign [falling_scan_enable $block $scan_enable_root $falling_scan_flops $falling_scan_cells \
    $falling_scan_leaf_fanout $falling_scan_branch_fanout] pins leaves branches removed
puts "place: scan_en reaches $pins falling-edge flops through $branches branches and $leaves leaves; $removed idle buffers removed"
global_connect

# ------------------------------------------------------------------
# Electrical repair
# ------------------------------------------------------------------

# The nets between the core_clk synchronizers' stages are kept from the
# electrical repair, which once put a slew buffer between two stages
# before they were placed side by side, where only an inverter may
# stand. They are freed again for the scan chains' restitching.
source flow/top/synchronizers.tcl
puts "place: [guard_synchronizers $block core_clk 0] core_clk synchronizers' nets kept from the repair"

estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $slew_margin -case_ports
guard_synchronizers $block core_clk 0 0
read_sdc $sdc_file
write_db $build_dir/3_2_repair.odb

# ------------------------------------------------------------------
# Detailed placement
# ------------------------------------------------------------------

# The port and repair buffers join their fenced groups before they are
# legalised. Left out, the element bus buffers were pushed out of the
# sequencer's fence to the centre channel 40 um north of their pins,
# and each bit ran up the channel and back down to its input register.
puts "place: [join_groups $block $strip_join_passes $strip_join_fanout] port and repair buffers joined the fenced groups"
puts "place: [place_synchronizers $block] synchronizers placed stage beside stage"
detailed_placement
optimize_mirroring
check_placement -verbose
fix_spares
write_db  $build_dir/3_place.odb
write_def $build_dir/3_place.def
write_verilog $build_dir/3_place.v

estimate_parasitics -placement
set stage 3_place
source flow/common/report.tcl

# Setup from the registers alone, apart from the port budgets
set register_report [open $build_dir/reports/$stage.setup_from_registers.txt w]
foreach group {core_clk cmd_clk} {
    set ends [find_timing_paths -path_delay max -from [all_registers -clock_pins] -path_group $group -group_path_count 1]
    puts $register_report [format "%-10s %10.1f" $group [sta::time_sta_ui [[lindex $ends 0] slack]]]
}
close $register_report
report_checks -path_delay max -from [all_registers -clock_pins] -group_path_count 5 \
    -fields {slew cap fanout} -digits 1 >> $build_dir/reports/$stage.setup_from_registers.txt

# ------------------------------------------------------------------
# Utilisation of the free core
# ------------------------------------------------------------------

# The common report counts the tiles and macros into the core. Here
# the cells are counted against the core less the keep-outs, over the
# whole core and over the spine alone.
set micron [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set spine_west [$core xMin]
set spine_east [$core xMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tile_master} continue
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
        set spine_west [expr {max($spine_west, [$box xMax])}]
    } else {
        set spine_east [expr {min($spine_east, [$box xMin])}]
    }
}

proc overlap {box x0 y0 x1 y1} {
    set dx [expr {min([$box xMax], $x1) - max([$box xMin], $x0)}]
    set dy [expr {min([$box yMax], $y1) - max([$box yMin], $y0)}]
    return [expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0}]
}

set regions [list core [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] \
                  spine [list $spine_west [$core yMin] $spine_east [$core yMax]]]
set utilisation [open $build_dir/reports/$stage.utilisation.txt w]
puts $utilisation [format "%-8s %12s %12s %12s %8s" region area_um2 free_um2 cells_um2 percent]
foreach {region corners} $regions {
    lassign $corners x0 y0 x1 y1
    set area [expr {double($x1 - $x0) * ($y1 - $y0)}]
    set free $area
    foreach blockage [$block getBlockages] {
        set free [expr {$free - [overlap [$blockage getBBox] $x0 $y0 $x1 $y1]}]
    }
    set cells 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" && ![string match CORE_* [$master getType]]} continue
        set cells [expr {$cells + [overlap [$inst getBBox] $x0 $y0 $x1 $y1]}]
    }
    set scale [expr {double($micron) * $micron}]
    puts $utilisation [format "%-8s %12.1f %12.1f %12.1f %8.2f" $region [expr {$area / $scale}] \
        [expr {$free / $scale}] [expr {$cells / $scale}] [expr {100.0 * $cells / $free}]]
}
close $utilisation

# ------------------------------------------------------------------
# Static drop estimate
# ------------------------------------------------------------------

# Each SRAM draws the 8 mW that sign-off charges it, each tile the
# assumed figure below, and the top's cells their own power at the
# default activity. Each net is fed at the points of its bumps that
# the floorplan's bump report lists.
set tile_power_estimate 0.030
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set_power_activity -global -activity 0.2
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $ram_master} { set_pdnsim_inst_power -inst [$inst getName] -power 0.008 }
    if {$master eq $tile_master} { set_pdnsim_inst_power -inst [$inst getName] -power $tile_power_estimate }
}

# Supply of the slow views, which analyze_power_grid also takes.
set supply 0.63
set sites [open $build_dir/reports/bump_sites.txt]
gets $sites
set feeds {VDD {} VSS {}}
while {[gets $sites line] >= 0 && [llength $line] == 6} {
    lassign $line site net pad_x pad_y x y
    dict lappend feeds $net "$x, $y, 1, [expr {$net eq "VDD" ? $supply : 0}]"
}
close $sites

set drop_report [open $build_dir/reports/$stage.ir_estimate.txt w]
puts $drop_report [format "%-6s %10s %10s %10s" net supply_v worst_mv percent]
foreach net {VDD VSS} {
    set sources [open $build_dir/reports/$net.vsrc w]
    puts $sources [join [dict get $feeds $net] \n]
    close $sources
    analyze_power_grid -net $net -vsrc $build_dir/reports/$net.vsrc -voltage_file $build_dir/reports/$net.voltage.csv
    set worst 0.0
    set voltages [open $build_dir/reports/$net.voltage.csv]
    gets $voltages
    while {[gets $voltages line] >= 0} {
        set volts [lindex [split $line ,] end]
        set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
        set worst [expr {max($worst, $drop)}]
    }
    close $voltages
    puts $drop_report [format "%-6s %10.3f %10.2f %10.2f" $net $supply [expr {1000 * $worst}] [expr {100 * $worst / $supply}]]
}
close $drop_report
source flow/common/guards.tcl
