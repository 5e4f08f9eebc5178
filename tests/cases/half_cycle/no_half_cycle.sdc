# ==================================================================
# no_half_cycle.sdc
# Every path between opposite edges taken out
# ==================================================================

# expect  no rise>fall path found
# expect  endpoints reached by the netlist but not selected

set_false_path -rise_from [get_clocks core_clk] -fall_to [get_clocks core_clk]
set_false_path -fall_from [get_clocks core_clk] -rise_to [get_clocks core_clk]
