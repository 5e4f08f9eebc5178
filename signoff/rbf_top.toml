include = "signoff/rbf_top.common.toml"
design = "signoff/designs/rbf_top.json"
patience = 3

[vars]
synth = "build/synth/rbf_top"
final = "build/top/final"
tile = "build/tile"
tile_report = "build/signoff/rbf_tile/report.json"
ram = "build/top/macro"

[files]
synth = "$synth/rbf_top.v"
def = "$final/rbf_top.def"
gds = "$final/rbf_top.gds"

# ------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------

# An entry stage that also loads in the take's return cycle takes an
# entry twice and lets the FIFO skip the one behind it (design review,
# TR-2). Only the queued entries of the entry_queue run show it.
[[fault]]
patch = "tests/faults/entry_stage_reload.patch"
fails = "bench:run/test=entry_queue"

# A delay memory read through the clear after reset meets the clear's
# write at one address, which the memory's rules leave undefined; the
# mutant with a read enable stuck at 1 survived runs 07 and 09.
[[fault]]
patch = "tests/faults/ram_read_during_clear.patch"
fails = "bench:run/test=cleared_memory"
