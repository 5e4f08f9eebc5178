# ==================================================================
# chip_views.tcl
# Beamformer top abstract and timing view of one corner
# ==================================================================

# CORNER (slow, fast or typical) comes from the environment. Each
# corner is written in a session of its own, with the tile's view of
# that corner, because with several loaded every view takes the slow
# corner's clock to output. The constraints leave out the driving
# cells, which the model would otherwise count into every arc.
source flow/top/settings.tcl
source flow/common/platform.tcl
set_thread_count $thread_count

set corner $::env(CORNER)
switch -- $corner {
    slow    { set libs $slow_libs;    set tile_lib $::env(TILE_LIB);         set suffix SS }
    fast    { set libs $fast_libs;    set tile_lib $::env(TILE_LIB_FAST);    set suffix FF }
    typical { set libs $typical_libs; set tile_lib $::env(TILE_LIB_TYPICAL); set suffix TT }
    default { error "chip_views.tcl: unknown corner '$corner'" }
}
foreach lib $libs { read_liberty $lib }
read_liberty $macro_lib
read_liberty $tile_lib

set build_dir $::env(BUILD_DIR)
set view_dir  $build_dir/views
file mkdir $view_dir
read_db $build_dir/6_eco.odb
read_spef $build_dir/final/rbf_top.spef

set ::clock_tree_built 1
set ::SIGNOFF_MODE   func
set ::SDC_NO_DRIVERS 1
source $sdc_file
read_spef $build_dir/final/rbf_top.spef

# ------------------------------------------------------------------
# Views
# ------------------------------------------------------------------

write_timing_model -library_name rbf_top_$suffix -cell_name $design $view_dir/${design}_$suffix.lib

# Every layer up to M7 is blocked over the outline, so the chip joins
# the block at its pins and its M9 supply mesh alone.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}
