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
