# ==================================================================
# rbf_top.common.toml
# Top-level modes, macros, crossings, power and ports
# ==================================================================
#
# rbf_top.toml adds the design, the files and the faults.
include = "signoff/rbf_top.limits.toml"

[[mode]]
name = "func"
sdc = ["constraints/rbf_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rbf_top.sdc"]

# The kit's abstract starts its M4 supply stripes 24 nm from the signal
# pins; the layout uses a copy whose stripes start inside the macro's
# own M4 obstruction (flow/top/ram_lef.tcl).
[[macro]]
name = "fakeregfile_128x64"
lef = "$ram/fakeregfile_128x64.lef"
model = ["rtl/sim/fakeregfile_128x64.sv"]

[[macro]]
name = "rbf_tile"
lef = "$tile/views/rbf_tile.lef"
gds = "$tile/final/rbf_tile.gds"
report = "$tile_report"
lib = { slow = "$tile/views/rbf_tile_SS.lib", fast = "$tile/views/rbf_tile_FF.lib", typical = "$tile/views/rbf_tile_TT.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched by location after placement"

# ------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from = ["u_packet_fifo.read_gray", "u_packet_fifo.write_gray"]
reason = "the packet FIFO's Gray pointers, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_packet_fifo.g_entry[*].stored"]
reason = "a whole packet held in its FIFO entry, read only once the synchronized write pointer shows it"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
to = ["u_core_reset_sync.stages"]
reason = "the core reset pin, released through its two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["cmd_rst_n"]
to = ["u_cmd_reset_sync.stages"]
reason = "the command reset pin, released through its two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["cmd_reset", "u_row_3.reset_q"]
reason = "each side's reset into the other side's synchronizer, which clears the packet FIFO from both domains"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["core_reset"]
reason = "the reset synchronizer's bypass, selected only by test_mode, which the functional mode holds at 0"

[[crossing]]
scheme = "other"
from = ["cmd_rst_n"]
to = ["cmd_reset"]
reason = "the reset synchronizer's bypass, selected only by test_mode, which the functional mode holds at 0"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_tile_*.scan_in"]
reason = "scan data into the tiles' chains, which move only in the shift mode, where the tile's own run times them"

# Power comes in at the chip's bumps over the block, on M9, three points
# along each pad (flow/top/pdn.tcl places them and writes this list to
# its bump report).
[power]
sources.VDD = [["M9", 33.556, 15.600], ["M9", 33.556, 21.600], ["M9", 33.556, 27.600], ["M9", 83.556, 15.600], ["M9", 83.556, 21.600], ["M9", 83.556, 27.600], ["M9", 133.556, 15.600], ["M9", 133.556, 21.600], ["M9", 133.556, 27.600], ["M9", 183.556, 15.600], ["M9", 183.556, 21.600], ["M9", 183.556, 27.600], ["M9", 233.556, 15.600], ["M9", 233.556, 21.600], ["M9", 233.556, 27.600], ["M9", 33.556, 65.280], ["M9", 33.556, 71.280], ["M9", 33.556, 77.280], ["M9", 83.556, 65.280], ["M9", 83.556, 71.280], ["M9", 83.556, 77.280], ["M9", 133.556, 65.280], ["M9", 133.556, 71.280], ["M9", 133.556, 77.280], ["M9", 183.556, 65.280], ["M9", 183.556, 71.280], ["M9", 183.556, 77.280], ["M9", 233.556, 65.280], ["M9", 233.556, 71.280], ["M9", 233.556, 77.280], ["M9", 33.556, 114.960], ["M9", 33.556, 120.960], ["M9", 33.556, 126.960], ["M9", 83.556, 114.960], ["M9", 83.556, 120.960], ["M9", 83.556, 126.960], ["M9", 133.556, 114.960], ["M9", 133.556, 120.960], ["M9", 133.556, 126.960], ["M9", 183.556, 114.960], ["M9", 183.556, 120.960], ["M9", 183.556, 126.960], ["M9", 233.556, 114.960], ["M9", 233.556, 120.960], ["M9", 233.556, 126.960], ["M9", 33.556, 164.640], ["M9", 33.556, 170.640], ["M9", 33.556, 176.640], ["M9", 83.556, 164.640], ["M9", 83.556, 170.640], ["M9", 83.556, 176.640], ["M9", 133.556, 164.640], ["M9", 133.556, 170.640], ["M9", 133.556, 176.640], ["M9", 183.556, 164.640], ["M9", 183.556, 170.640], ["M9", 183.556, 176.640], ["M9", 233.556, 164.640], ["M9", 233.556, 170.640], ["M9", 233.556, 176.640], ["M9", 33.556, 214.320], ["M9", 33.556, 220.320], ["M9", 33.556, 226.320], ["M9", 83.556, 214.320], ["M9", 83.556, 220.320], ["M9", 83.556, 226.320], ["M9", 133.556, 214.320], ["M9", 133.556, 220.320], ["M9", 133.556, 226.320], ["M9", 183.556, 214.320], ["M9", 183.556, 220.320], ["M9", 183.556, 226.320], ["M9", 233.556, 214.320], ["M9", 233.556, 220.320], ["M9", 233.556, 226.320], ["M9", 33.556, 264.000], ["M9", 33.556, 270.000], ["M9", 33.556, 276.000], ["M9", 83.556, 264.000], ["M9", 83.556, 270.000], ["M9", 83.556, 276.000], ["M9", 133.556, 264.000], ["M9", 133.556, 270.000], ["M9", 133.556, 276.000], ["M9", 183.556, 264.000], ["M9", 183.556, 270.000], ["M9", 183.556, 276.000], ["M9", 233.556, 264.000], ["M9", 233.556, 270.000], ["M9", 233.556, 276.000], ["M9", 33.556, 313.680], ["M9", 33.556, 319.680], ["M9", 33.556, 325.680], ["M9", 83.556, 313.680], ["M9", 83.556, 319.680], ["M9", 83.556, 325.680], ["M9", 133.556, 313.680], ["M9", 133.556, 319.680], ["M9", 133.556, 325.680], ["M9", 183.556, 313.680], ["M9", 183.556, 319.680], ["M9", 183.556, 325.680], ["M9", 233.556, 313.680], ["M9", 233.556, 319.680], ["M9", 233.556, 325.680], ["M9", 33.556, 363.360], ["M9", 33.556, 369.360], ["M9", 33.556, 375.360], ["M9", 83.556, 363.360], ["M9", 83.556, 369.360], ["M9", 83.556, 375.360], ["M9", 133.556, 363.360], ["M9", 133.556, 369.360], ["M9", 133.556, 375.360], ["M9", 183.556, 363.360], ["M9", 183.556, 369.360], ["M9", 183.556, 375.360], ["M9", 233.556, 363.360], ["M9", 233.556, 369.360], ["M9", 233.556, 375.360]]
sources.VSS = [["M9", 30.556, 15.600], ["M9", 30.556, 21.600], ["M9", 30.556, 27.600], ["M9", 80.556, 15.600], ["M9", 80.556, 21.600], ["M9", 80.556, 27.600], ["M9", 130.556, 15.600], ["M9", 130.556, 21.600], ["M9", 130.556, 27.600], ["M9", 180.556, 15.600], ["M9", 180.556, 21.600], ["M9", 180.556, 27.600], ["M9", 230.556, 15.600], ["M9", 230.556, 21.600], ["M9", 230.556, 27.600], ["M9", 30.556, 65.280], ["M9", 30.556, 71.280], ["M9", 30.556, 77.280], ["M9", 80.556, 65.280], ["M9", 80.556, 71.280], ["M9", 80.556, 77.280], ["M9", 130.556, 65.280], ["M9", 130.556, 71.280], ["M9", 130.556, 77.280], ["M9", 180.556, 65.280], ["M9", 180.556, 71.280], ["M9", 180.556, 77.280], ["M9", 230.556, 65.280], ["M9", 230.556, 71.280], ["M9", 230.556, 77.280], ["M9", 30.556, 114.960], ["M9", 30.556, 120.960], ["M9", 30.556, 126.960], ["M9", 80.556, 114.960], ["M9", 80.556, 120.960], ["M9", 80.556, 126.960], ["M9", 130.556, 114.960], ["M9", 130.556, 120.960], ["M9", 130.556, 126.960], ["M9", 180.556, 114.960], ["M9", 180.556, 120.960], ["M9", 180.556, 126.960], ["M9", 230.556, 114.960], ["M9", 230.556, 120.960], ["M9", 230.556, 126.960], ["M9", 30.556, 164.640], ["M9", 30.556, 170.640], ["M9", 30.556, 176.640], ["M9", 80.556, 164.640], ["M9", 80.556, 170.640], ["M9", 80.556, 176.640], ["M9", 130.556, 164.640], ["M9", 130.556, 170.640], ["M9", 130.556, 176.640], ["M9", 180.556, 164.640], ["M9", 180.556, 170.640], ["M9", 180.556, 176.640], ["M9", 230.556, 164.640], ["M9", 230.556, 170.640], ["M9", 230.556, 176.640], ["M9", 30.556, 214.320], ["M9", 30.556, 220.320], ["M9", 30.556, 226.320], ["M9", 80.556, 214.320], ["M9", 80.556, 220.320], ["M9", 80.556, 226.320], ["M9", 130.556, 214.320], ["M9", 130.556, 220.320], ["M9", 130.556, 226.320], ["M9", 180.556, 214.320], ["M9", 180.556, 220.320], ["M9", 180.556, 226.320], ["M9", 230.556, 214.320], ["M9", 230.556, 220.320], ["M9", 230.556, 226.320], ["M9", 30.556, 264.000], ["M9", 30.556, 270.000], ["M9", 30.556, 276.000], ["M9", 80.556, 264.000], ["M9", 80.556, 270.000], ["M9", 80.556, 276.000], ["M9", 130.556, 264.000], ["M9", 130.556, 270.000], ["M9", 130.556, 276.000], ["M9", 180.556, 264.000], ["M9", 180.556, 270.000], ["M9", 180.556, 276.000], ["M9", 230.556, 264.000], ["M9", 230.556, 270.000], ["M9", 230.556, 276.000], ["M9", 30.556, 313.680], ["M9", 30.556, 319.680], ["M9", 30.556, 325.680], ["M9", 80.556, 313.680], ["M9", 80.556, 319.680], ["M9", 80.556, 325.680], ["M9", 130.556, 313.680], ["M9", 130.556, 319.680], ["M9", 130.556, 325.680], ["M9", 180.556, 313.680], ["M9", 180.556, 319.680], ["M9", 180.556, 325.680], ["M9", 230.556, 313.680], ["M9", 230.556, 319.680], ["M9", 230.556, 325.680], ["M9", 30.556, 363.360], ["M9", 30.556, 369.360], ["M9", 30.556, 375.360], ["M9", 80.556, 363.360], ["M9", 80.556, 369.360], ["M9", 80.556, 375.360], ["M9", 130.556, 363.360], ["M9", 130.556, 369.360], ["M9", 130.556, 375.360], ["M9", 180.556, 363.360], ["M9", 180.556, 369.360], ["M9", 180.556, 375.360], ["M9", 230.556, 363.360], ["M9", 230.556, 369.360], ["M9", 230.556, 375.360]]

# Port budgets beside the specification's: drivers and loads of every
# port, the test pins (a third of the period outside), and the bus
# budgets again in the shift mode.
[[timing.port]]
name = "core_clk"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "cmd_clk"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "scan_in[19]"
modes = ["func"]
input_ns = [0.0, 1.333]

[[timing.port]]
name = "scan_out[19]"
modes = ["func"]
output_ns = [0.0, 1.333]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.278]
output_ns = [0.0, 0.278]

[[timing.port]]
name = "elem_*"
modes = ["shift"]
input_ns = [0.0, 0.355]

[[timing.port]]
name = "cmd_*"
modes = ["shift"]
input_ns = [0.0, 1.8]

[[timing.port]]
name = "smp_*"
modes = ["shift"]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 1.666]
output_ns = [0.0, 1.666]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0
