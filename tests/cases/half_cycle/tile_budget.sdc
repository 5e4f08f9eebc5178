# ==================================================================
# tile_budget.sdc
# Tile read outputs without the duty-cycle term
# ==================================================================

# expect  output -max 616.6 ps, not 633.3

set_output_delay -clock core_clk -max [expr {0.5 * $core_period + 200.0}] [get_ports {rd_en rd_addr_*}]
