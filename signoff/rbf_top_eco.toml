# ==================================================================
# rbf_top_eco.toml
# Release 1.3 top: the tile-mask ECO on spare cells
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

# The ECO starts from the base top's routed DEF of the same build and
# changes connections only: every cell, filler included, stays where it
# was, and the changed nets are routed on M2 to M5. M6 and M7 lose the
# old wires of the tile pins' nets, which crossed the SRAM columns there
# (run 18), so the grid's layers are the ones held.
[frozen]
start = "build/top/final/rbf_top.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["M8", "M9", "V7", "V8"]
reason = "a metal-only change on the spare cells of the base layout"

# Targets of the change, from its gates (specification, section 9.5):
# 32 spare cells and no other cell, and at most 129 nets routed again.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 129
