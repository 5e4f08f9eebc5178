include = "signoff/rbf_top.limits.toml"
design = "signoff/designs/rbf_top.json"
patience = 3

[files]
synth = "build/synth/rbf_top/rbf_top.v"
def = "build/top/final/rbf_top.def"
gds = "build/top/final/rbf_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/rbf_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rbf_top.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/sim/fakeregfile_128x64.sv"]

[[macro]]
name = "rbf_tile"
lef = "build/tile/views/rbf_tile.lef"
gds = "build/tile/final/rbf_tile.gds"
lib = { slow = "build/tile/views/rbf_tile_SS.lib", fast = "build/tile/views/rbf_tile_FF.lib", typical = "build/tile/views/rbf_tile_TT.lib" }

[[crossing]]
scheme = "synchroniser"
from = ["cmd_rst_n", "core_rst_n"]
reason = "asynchronous reset pins"
