# ==================================================================
# views.tcl
# Patch tile abstract and timing view of one corner
# ==================================================================

# CORNER (slow, fast or typical) comes from the environment. Each
# corner is written in a session of its own, because with several
# loaded every view takes the slow corner's clock to output. The
# constraints leave out the driving cells, which the model would
# otherwise count into every arc.
source flow/tile/settings.tcl
source flow/common/platform.tcl
set_thread_count $thread_count

set corner $::env(CORNER)
switch -- $corner {
    slow    { set libs $slow_libs;    set suffix SS }
    fast    { set libs $fast_libs;    set suffix FF }
    typical { set libs $typical_libs; set suffix TT }
    default { error "views.tcl: unknown corner '$corner'" }
}
foreach lib $libs { read_liberty $lib }

set build_dir $::env(BUILD_DIR)
set view_dir  $build_dir/views
file mkdir $view_dir
read_db $build_dir/6_eco.odb
read_spef $build_dir/final/rbf_tile.spef

set ::clock_tree_built 1
set ::SIGNOFF_MODE   func
set ::SDC_NO_DRIVERS 1
source $sdc_file
read_spef $build_dir/final/rbf_tile.spef

# ------------------------------------------------------------------
# Views
# ------------------------------------------------------------------

write_timing_model -library_name rbf_tile_$suffix -cell_name $design $view_dir/${design}_$suffix.lib

# Every layer that the tile uses is blocked over its outline, so the
# top joins the tile at its pins alone.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}

# ------------------------------------------------------------------
# Port register insertion by clock pin slew
# ------------------------------------------------------------------

# The top builds the trees of the spine registers that face a tile to
# this figure, which the Liberty view does not carry. Arrivals are
# without derates and count from the core_clk pin.
# The clock report below takes $corner for its own loop.
set view_corner $corner
set stage views_$suffix
source flow/common/clock_report.tcl
unset_timing_derate
set port_clock_pins {}
foreach name $port_cells {
    set pin [get_pins -quiet "[string map {\\ \\\\ [ \\[ ] \\]} $name]/CLK"]
    if {$pin eq "" || [string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    lappend port_clock_pins $pin
}
set table [open $view_dir/${design}_${suffix}_port_clock.txt w]
puts $table "# Written by flow/tile/views.tcl: port register clock arrival at $view_corner, in ps"
puts $table [format "# %d port registers" [llength $port_clock_pins]]
puts $table [format "%-8s %8s %8s %8s" slew mean min max]
foreach slew {5 10 20 40 60 80} {
    set_input_transition $slew [get_ports core_clk]
    set times [lmap pin $port_clock_pins {get_property $pin arrival_max_rise}]
    puts $table [format "%-8.1f %8.2f %8.2f %8.2f" $slew [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}
close $table
