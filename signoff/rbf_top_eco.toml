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

# The ECO starts from the released top's routed DEF. Each inverter it
# adds takes the place of fillers, which are named here.
[frozen]
start = "build/top/final/rbf_top.def"
keep = ["pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["FILLER_1104_2610", "FILLER_1104_2612", "FILLER_1104_2630", "FILLER_1104_2632", "FILLER_1104_2634", "FILLER_1104_2636"]
reason = "the fillers that make room for the ECO's inverters in row 1104, beside the comparator"

# Targets of the change, from its gate count: the comparator inverts
# four bits of the CRC, which takes at most one inverter a bit (and one
# filler to close its span) and two nets a bit; no start cell moves.
[[goal]]
figure = "cells_added"
max = 8

[[goal]]
figure = "nets_rerouted"
max = 8

[[goal]]
figure = "cells_moved"
max = 0
