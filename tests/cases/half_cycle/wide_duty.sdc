# ==================================================================
# wide_duty.sdc
# Duty-cycle term of 30% of the period
# ==================================================================

# expect  negative rise>fall setup slack
# expect  rise>fall uncertainty 275.0 ps, not 25.0 + 16.7

foreach {from to} {-rise_from -fall_to -fall_from -rise_to} {
    set_clock_uncertainty $from [get_clocks core_clk] $to [get_clocks core_clk] -setup [expr {25 + 0.30 * $core_period}]
    set_clock_uncertainty $from [get_clocks core_clk] $to [get_clocks core_clk] -hold  [expr {8 + 0.30 * $core_period}]
}
