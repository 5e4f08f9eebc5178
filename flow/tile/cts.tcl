# ==================================================================
# cts.tcl
# Patch tile clock tree and timing repair
# ==================================================================

source flow/tile/settings.tcl
source flow/common/corners.tcl

read_db $build_dir/3_place.odb
read_sdc $sdc_file
source $rc_file
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells

# ------------------------------------------------------------------
# Clock tree from the east-edge pin
# ------------------------------------------------------------------

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -max_skew $clock_max_skew -max_slew $clock_max_slew

# The tree builder may leave a small gated clock on its gate alone,
# which breaks the clock slew limit at the registers: such a gate gets
# one clock buffer for all its registers.
set block [ord::get_db_block]
set mended 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    set sinks 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && [[$iterm getInst] getMaster] ne [$inst getMaster]
            && [[[$iterm getInst] getMaster] isSequential]} { incr sinks }
    }
    if {$sinks < $gated_min_sinks} continue
    insert_buffer -buffer_cell [lindex $clock_buffers 0] -net [$net getName] \
        -buffer_name [$inst getName]_gclk_buf -net_name [$net getName]_buffered
    incr mended
}
puts "cts: $mended gated clocks given a buffer of their own"

source flow/tile/scan_restitch.tcl
write_db $build_dir/4_1_cts.odb

# ------------------------------------------------------------------
# Constraints behind the tree
# ------------------------------------------------------------------

# Port delays now count from the registers' mean clock arrival.
set ::clock_tree_built 1
source $sdc_file

# ------------------------------------------------------------------
# Timing repair, setup at SS and hold at FF
# ------------------------------------------------------------------

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $cts_hold_margin

# ------------------------------------------------------------------
# Detailed placement
# ------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose
write_db $build_dir/4_cts.odb

estimate_parasitics -placement
set stage 4_cts
source flow/common/report.tcl
source flow/common/clock_report.tcl
