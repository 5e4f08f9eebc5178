# ==================================================================
# corners.tcl
# Slow and fast timing views for a stage
# ==================================================================

# Setup is judged at the slow corner and hold at the fast one, both
# loaded in one session so that every repair sees the two at once.
source flow/common/platform.tcl
set_thread_count $thread_count

define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }

set build_dir $::env(BUILD_DIR)
file mkdir $build_dir/reports
