# ==================================================================
# hooks.tcl
# Router commands behind the flow's own names
# ==================================================================

# The layout scripts call these names, so that another router only
# needs this file. Each stage sources it from TOOL_HOOKS.

# Repair rounds on the routed database: resize and buffer, route the
# changed nets again and extract afresh.
proc repair_on_routes {args} {
    repair_routed_timing {*}$args
}

# Opens, shorts and dangling wires left by the router, as a count.
proc wiring_fault_count {} {
    return [check_wiring]
}

# Keep a net's wires on the given layers.
proc keep_net_on_layers {layers net} {
    set_net_routing -layers $layers $net
}

# Repairs aim at timing and design rules alone, with no buffers
# against crosstalk, which no limit asks for.
proc repair_without_noise_cures {} {
    set_signoff_parts -noise_cures 0
}
