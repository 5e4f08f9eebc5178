# ==================================================================
# rbf_top.limits.toml
# Top-level limits from the specification
# ==================================================================
kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 2.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8333
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "cmd_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.1, 0.1]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "cmd_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.1, 0.1]

[[timing.port]]
name = "elem_*"
modes = ["func"]
input_ns = [0.0, 0.355]

[[timing.port]]
name = "cmd_data*"
modes = ["func"]
input_ns = [0.0, 1.8]

[[timing.port]]
name = "cmd_valid"
modes = ["func"]
input_ns = [0.0, 1.8]

[[timing.port]]
name = "smp_*"
modes = ["func"]
output_ns = [0.0, 0.445]

[[goal]]
figure = "samples_per_kcycle_at_8_beams"
value = "bench_samples_per_kcycle * 8 / bench_beams"
min = 999.9

# ------------------------------------------------------------------
# Outline after area recovery: eight tiles, a spine of the SRAM pairs,
# feeder strips and centre channel, and channels of 12 um at most
# ------------------------------------------------------------------

[[goal]]
figure = "die_area_um2"
max = 98000

# ------------------------------------------------------------------
# Block power at TT on the workload at 1.2 GHz: release 1.2's
# 256.0 mW at 1.125 GHz, at the same energy per sample
# ------------------------------------------------------------------

[[goal]]
figure = "power_mw"
max = 273.0
