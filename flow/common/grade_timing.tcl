# ==================================================================
# grade_timing.tcl
# Routed tile or top timed at another core_clk period
# ==================================================================

# LEVEL (tile or top), CORNER (slow or fast), PERIOD (ps), BUILD_DIR
# and OUT come from the environment; the top also takes TILE_LIB or
# TILE_LIB_FAST. The func mode alone is timed.
set level $::env(LEVEL)
if {$level ni {tile top}} { error "grade_timing.tcl: unknown level '$level'" }
source flow/$level/settings.tcl
source flow/common/platform.tcl

# platform.tcl loops over a variable named corner, so the environment
# is read after it.
set corner $::env(CORNER)
set period $::env(PERIOD)

# ------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------

set build_dir $::env(BUILD_DIR)
set database  $build_dir/6_eco.odb
set spef      $build_dir/final/$design.spef
switch -- $corner {
    slow    { set libs $slow_libs ; set check setup ; set delay max ; set tile_lib_name TILE_LIB }
    fast    { set libs $fast_libs ; set check hold  ; set delay min ; set tile_lib_name TILE_LIB_FAST }
    default { error "grade_timing.tcl: unknown corner '$corner'" }
}
set inputs [list $database $spef]
if {$level eq "top"} {
    set tile_lib $::env($tile_lib_name)
    lappend libs $macro_lib $tile_lib
    lappend inputs $tile_lib
}
foreach path $inputs {
    if {![file isfile $path]} { error "grade_timing.tcl: missing input $path" }
}

foreach lib $libs { read_liberty $lib }
read_db $database
read_spef $spef

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------

# The SDC sets core_period in its mode switch and derives the crossing
# and reset bounds, the test budgets and the tile's port budgets from
# it. A write trace holds the variable at the grade's period, so those
# follow the SDC's own rules while its fixed figures (port delays,
# uncertainty, cmd_clk at 4.0 ns) stay as written.
set sdc_period ""
trace add variable ::core_period write [list apply {{period args} {
    if {$::sdc_period eq ""} { set ::sdc_period $::core_period }
    set ::core_period $period
}} $period]

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
source $sdc_file
read_spef $spef

set clock_period [get_property [get_clocks core_clk] period]
if {$sdc_period eq "" || abs($clock_period - $period) > 0.01} {
    error "grade_timing.tcl: core_clk is $clock_period ps, the SDC did not take the period $period ps from core_period"
}

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

source flow/common/grade_report.tcl
set figures [list \
    design        $design \
    build         [file normalize $build_dir] \
    mode          func \
    corner        $corner \
    check         $check \
    sdc_period_ps [format %.1f $sdc_period] \
    period_ps     [format %.1f $clock_period]]
if {[llength [get_clocks -quiet cmd_clk]]} {
    lappend figures cmd_period_ps [format %.1f [get_property [get_clocks cmd_clk] period]]
}
set report_path $::env(OUT)/${design}_$corner.txt
grade_report $report_path $figures $delay

puts [format "grade timing: %s %s at %.1f ps (SDC %.1f ps) written to %s" $design $corner $clock_period $sdc_period $report_path]
