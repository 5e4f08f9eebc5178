include = "signoff/rbf_tile.limits.toml"
design = "signoff/designs/rbf_tile.json"

[vars]
synth = "build/synth/rbf_tile"
final = "build/tile/final"

[files]
synth = "$synth/rbf_tile.v"
def = "$final/rbf_tile.def"
gds = "$final/rbf_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/rbf_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rbf_tile.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched by location after placement"

# Port budgets, derived from the top in constraints/rbf_tile.sdc: each
# tile port is registered on both sides, and the wire between the tile's
# pin and the spine register takes the rest of the cycle.
[[timing.port]]
name = "core_clk"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.454]
output_ns = [0.0, 0.454]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3.0

# The tile alone, for what only its own pins show: rd_en and out_valid
# from their stated reset edge on.
[[extra_bench]]
top = "rbf_tile_tb"
files = ["tb/rbf_tile_tb.sv"]
plusargs = ["+wait=3 +slot=5 +reset_phase=20", "+wait=0 +slot=0 +reset_phase=50"]
