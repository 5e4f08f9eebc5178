# ==================================================================
# grade_flat.tcl
# Flat timing of both levels at another core_clk period
# ==================================================================

# The top's SDC sets core_period in its mode switch and derives its
# bounds and budgets from it. A write trace holds the variable at
# GRADE_PERIOD, so flat_timing.tcl runs unchanged on the grade's clock.
# flat_timing.tcl reads the clock's period back into core_period after
# the SDC, and that second write is where the clock is checked; the
# make target looks for the line printed there, so a flat script that
# reads its SDC another way fails rather than timing the old period.
set grade_period $::env(GRADE_PERIOD)
set sdc_period ""

trace add variable ::core_period write [list apply {{period args} {
    if {$::sdc_period eq ""} {
        set ::sdc_period $::core_period
    } elseif {[llength [get_clocks -quiet core_clk]]} {
        set clock_period [get_property [get_clocks core_clk] period]
        if {abs($clock_period - $period) > 0.01} {
            puts "grade flat: FAIL core_clk is $clock_period ps, not $period ps"
            exit 1
        }
        puts [format "grade flat: core_clk %.1f ps in the SDC, %.1f ps timed" $::sdc_period $clock_period]
    }
    set ::core_period $period
}} $grade_period]

# In the func mode flat_timing.tcl takes the derates off for its clock
# figures once the slack is reported, so the grade's own report, with
# the failing endpoints, is written just before that.
source flow/common/grade_report.tcl
trace add execution unset_timing_derate enter [list apply {{args} {
    set figures [list \
        design        flat \
        build         [file normalize [file dirname $::top_netlist]] \
        mode          $::mode \
        corner        $::corner \
        check         $::check \
        sdc_period_ps [format %.1f $::sdc_period] \
        period_ps     [format %.1f [get_property [get_clocks core_clk] period]] \
        cmd_period_ps [format %.1f [get_property [get_clocks cmd_clk] period]]]
    grade_report $::out_dir/grade_${::mode}_${::corner}.txt $figures $::delay
}}]

source scripts/flat_timing.tcl
