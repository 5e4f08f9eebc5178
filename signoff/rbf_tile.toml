include = "signoff/rbf_tile.limits.toml"
design = "signoff/designs/rbf_tile.json"

[files]
synth = "build/synth/rbf_tile/rbf_tile.v"
def = "build/tile/final/rbf_tile.def"
gds = "build/tile/final/rbf_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/rbf_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rbf_tile.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/sim/fakeregfile_128x64.sv"]
