# ==================================================================
# rbf_tile.limits.toml
# Patch tile limits from the specification
# ==================================================================
kind = "block"
kit = "asap7"
cells = 52000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8333
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

# ------------------------------------------------------------------
# Outline at 52% utilization and 1.2:1
# ------------------------------------------------------------------

[[goal]]
figure = "die_area_um2"
max = 9400

# ------------------------------------------------------------------
# Power at TT on the workload at 1.2 GHz: release 1.2's 13.5 mW at
# 1.125 GHz, at the same energy per sample
# ------------------------------------------------------------------

[[goal]]
figure = "power_mw"
max = 14.4
