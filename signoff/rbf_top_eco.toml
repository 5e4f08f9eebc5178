# ==================================================================
# rbf_top_eco.toml
# Release 1.1 top: the CRC ECO on the released top
# ==================================================================
include = "signoff/rbf_top.common.toml"
design = "build/eco/designs/rbf_top.json"
patience = 3

[vars]
synth = "build/eco/synth/rbf_top"
final = "build/eco/top/final"
tile = "build/tile"
tile_report = "build/signoff/rbf_tile/report.json"
ram = "build/top/macro"

[files]
synth = "$synth/rbf_top.v"
def = "$final/rbf_top.def"
gds = "$final/rbf_top.gds"

# The ECO starts from the released top's routed DEF. Its inverters
# take the place of fillers, which sign-off does not count as cells.
[frozen]
start = "build/top/final/rbf_top.def"
keep = ["pins", "pin_order", "outline", "clock_tree", "placement"]

# Targets of the change, from its gate count: the comparator inverts
# four bits of the CRC, which takes at most one inverter and two nets a
# bit, and no start cell moves.
[[goal]]
figure = "cells_added"
max = 4

[[goal]]
figure = "nets_rerouted"
max = 8

[[goal]]
figure = "cells_moved"
max = 0
