# ==================================================================
# setup.tcl
# Timing views and build folder for a stage
# ==================================================================

source flow/common/platform.tcl
set_thread_count $thread_count

foreach lib $slow_libs { read_liberty $lib }

set build_dir $::env(BUILD_DIR)
file mkdir $build_dir/reports
