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

# scan_en free, timed where it changes between shift and capture
[[mode]]
name = "capture"
sdc = ["constraints/rbf_top.sdc"]

# The capture mode runs both clocks at the shift mode's 5.0 ns.
[[timing.clock]]
name = "core_clk"
modes = ["capture"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "cmd_clk"
modes = ["capture"]
period_ns = 5.0
uncertainty_ns = [0.1, 0.1]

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
scheme = "other"
modes = ["capture"]
from = ["core_rst_n"]
to = ["u_core_reset_sync.stages"]
reason = "the core reset pin into its synchronizer's stages, whose output test_mode = 1 bypasses in the capture mode"

[[crossing]]
scheme = "other"
modes = ["capture"]
from = ["cmd_rst_n"]
to = ["u_cmd_reset_sync.stages"]
reason = "the command reset pin into its synchronizer's stages, whose output test_mode = 1 bypasses in the capture mode"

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

# Power comes in at the chip's bumps over the block, one net to a bump,
# on M9 at three points along each strap under a pad (flow/top/bumps.tcl
# places them and writes this list to its bump report).
[power]
sources.VDD = [["M9", 24.066, 16.680], ["M9", 24.066, 22.680], ["M9", 24.066, 28.680], ["M9", 30.316, 16.680], ["M9", 30.316, 22.680], ["M9", 30.316, 28.680], ["M9", 124.066, 16.680], ["M9", 124.066, 22.680], ["M9", 124.066, 28.680], ["M9", 130.316, 16.680], ["M9", 130.316, 22.680], ["M9", 130.316, 28.680], ["M9", 224.066, 16.680], ["M9", 224.066, 22.680], ["M9", 224.066, 28.680], ["M9", 230.316, 16.680], ["M9", 230.316, 22.680], ["M9", 230.316, 28.680], ["M9", 74.066, 62.040], ["M9", 74.066, 68.040], ["M9", 74.066, 74.040], ["M9", 80.316, 62.040], ["M9", 80.316, 68.040], ["M9", 80.316, 74.040], ["M9", 174.066, 62.040], ["M9", 174.066, 68.040], ["M9", 174.066, 74.040], ["M9", 180.316, 62.040], ["M9", 180.316, 68.040], ["M9", 180.316, 74.040], ["M9", 24.066, 107.400], ["M9", 24.066, 113.400], ["M9", 24.066, 119.400], ["M9", 30.316, 107.400], ["M9", 30.316, 113.400], ["M9", 30.316, 119.400], ["M9", 124.066, 107.400], ["M9", 124.066, 113.400], ["M9", 124.066, 119.400], ["M9", 130.316, 107.400], ["M9", 130.316, 113.400], ["M9", 130.316, 119.400], ["M9", 224.066, 107.400], ["M9", 224.066, 113.400], ["M9", 224.066, 119.400], ["M9", 230.316, 107.400], ["M9", 230.316, 113.400], ["M9", 230.316, 119.400], ["M9", 74.066, 152.760], ["M9", 74.066, 158.760], ["M9", 74.066, 164.760], ["M9", 80.316, 152.760], ["M9", 80.316, 158.760], ["M9", 80.316, 164.760], ["M9", 174.066, 152.760], ["M9", 174.066, 158.760], ["M9", 174.066, 164.760], ["M9", 180.316, 152.760], ["M9", 180.316, 158.760], ["M9", 180.316, 164.760], ["M9", 24.066, 198.120], ["M9", 24.066, 204.120], ["M9", 24.066, 210.120], ["M9", 30.316, 198.120], ["M9", 30.316, 204.120], ["M9", 30.316, 210.120], ["M9", 124.066, 198.120], ["M9", 124.066, 204.120], ["M9", 124.066, 210.120], ["M9", 130.316, 198.120], ["M9", 130.316, 204.120], ["M9", 130.316, 210.120], ["M9", 224.066, 198.120], ["M9", 224.066, 204.120], ["M9", 224.066, 210.120], ["M9", 230.316, 198.120], ["M9", 230.316, 204.120], ["M9", 230.316, 210.120], ["M9", 74.066, 243.480], ["M9", 74.066, 249.480], ["M9", 74.066, 255.480], ["M9", 80.316, 243.480], ["M9", 80.316, 249.480], ["M9", 80.316, 255.480], ["M9", 174.066, 243.480], ["M9", 174.066, 249.480], ["M9", 174.066, 255.480], ["M9", 180.316, 243.480], ["M9", 180.316, 249.480], ["M9", 180.316, 255.480], ["M9", 24.066, 288.840], ["M9", 24.066, 294.840], ["M9", 24.066, 300.840], ["M9", 30.316, 288.840], ["M9", 30.316, 294.840], ["M9", 30.316, 300.840], ["M9", 124.066, 288.840], ["M9", 124.066, 294.840], ["M9", 124.066, 300.840], ["M9", 130.316, 288.840], ["M9", 130.316, 294.840], ["M9", 130.316, 300.840], ["M9", 224.066, 288.840], ["M9", 224.066, 294.840], ["M9", 224.066, 300.840], ["M9", 230.316, 288.840], ["M9", 230.316, 294.840], ["M9", 230.316, 300.840], ["M9", 74.066, 334.200], ["M9", 74.066, 340.200], ["M9", 74.066, 346.200], ["M9", 80.316, 334.200], ["M9", 80.316, 340.200], ["M9", 80.316, 346.200], ["M9", 174.066, 334.200], ["M9", 174.066, 340.200], ["M9", 174.066, 346.200], ["M9", 180.316, 334.200], ["M9", 180.316, 340.200], ["M9", 180.316, 346.200]]
sources.VSS = [["M9", 77.316, 16.680], ["M9", 77.316, 22.680], ["M9", 77.316, 28.680], ["M9", 83.566, 16.680], ["M9", 83.566, 22.680], ["M9", 83.566, 28.680], ["M9", 177.316, 16.680], ["M9", 177.316, 22.680], ["M9", 177.316, 28.680], ["M9", 183.566, 16.680], ["M9", 183.566, 22.680], ["M9", 183.566, 28.680], ["M9", 27.316, 62.040], ["M9", 27.316, 68.040], ["M9", 27.316, 74.040], ["M9", 33.566, 62.040], ["M9", 33.566, 68.040], ["M9", 33.566, 74.040], ["M9", 127.316, 62.040], ["M9", 127.316, 68.040], ["M9", 127.316, 74.040], ["M9", 133.566, 62.040], ["M9", 133.566, 68.040], ["M9", 133.566, 74.040], ["M9", 227.316, 62.040], ["M9", 227.316, 68.040], ["M9", 227.316, 74.040], ["M9", 233.566, 62.040], ["M9", 233.566, 68.040], ["M9", 233.566, 74.040], ["M9", 77.316, 107.400], ["M9", 77.316, 113.400], ["M9", 77.316, 119.400], ["M9", 83.566, 107.400], ["M9", 83.566, 113.400], ["M9", 83.566, 119.400], ["M9", 177.316, 107.400], ["M9", 177.316, 113.400], ["M9", 177.316, 119.400], ["M9", 183.566, 107.400], ["M9", 183.566, 113.400], ["M9", 183.566, 119.400], ["M9", 27.316, 152.760], ["M9", 27.316, 158.760], ["M9", 27.316, 164.760], ["M9", 33.566, 152.760], ["M9", 33.566, 158.760], ["M9", 33.566, 164.760], ["M9", 127.316, 152.760], ["M9", 127.316, 158.760], ["M9", 127.316, 164.760], ["M9", 133.566, 152.760], ["M9", 133.566, 158.760], ["M9", 133.566, 164.760], ["M9", 227.316, 152.760], ["M9", 227.316, 158.760], ["M9", 227.316, 164.760], ["M9", 233.566, 152.760], ["M9", 233.566, 158.760], ["M9", 233.566, 164.760], ["M9", 77.316, 198.120], ["M9", 77.316, 204.120], ["M9", 77.316, 210.120], ["M9", 83.566, 198.120], ["M9", 83.566, 204.120], ["M9", 83.566, 210.120], ["M9", 177.316, 198.120], ["M9", 177.316, 204.120], ["M9", 177.316, 210.120], ["M9", 183.566, 198.120], ["M9", 183.566, 204.120], ["M9", 183.566, 210.120], ["M9", 27.316, 243.480], ["M9", 27.316, 249.480], ["M9", 27.316, 255.480], ["M9", 33.566, 243.480], ["M9", 33.566, 249.480], ["M9", 33.566, 255.480], ["M9", 127.316, 243.480], ["M9", 127.316, 249.480], ["M9", 127.316, 255.480], ["M9", 133.566, 243.480], ["M9", 133.566, 249.480], ["M9", 133.566, 255.480], ["M9", 227.316, 243.480], ["M9", 227.316, 249.480], ["M9", 227.316, 255.480], ["M9", 233.566, 243.480], ["M9", 233.566, 249.480], ["M9", 233.566, 255.480], ["M9", 77.316, 288.840], ["M9", 77.316, 294.840], ["M9", 77.316, 300.840], ["M9", 83.566, 288.840], ["M9", 83.566, 294.840], ["M9", 83.566, 300.840], ["M9", 177.316, 288.840], ["M9", 177.316, 294.840], ["M9", 177.316, 300.840], ["M9", 183.566, 288.840], ["M9", 183.566, 294.840], ["M9", 183.566, 300.840], ["M9", 27.316, 334.200], ["M9", 27.316, 340.200], ["M9", 27.316, 346.200], ["M9", 33.566, 334.200], ["M9", 33.566, 340.200], ["M9", 33.566, 346.200], ["M9", 127.316, 334.200], ["M9", 127.316, 340.200], ["M9", 127.316, 346.200], ["M9", 133.566, 334.200], ["M9", 133.566, 340.200], ["M9", 133.566, 346.200], ["M9", 227.316, 334.200], ["M9", 227.316, 340.200], ["M9", 227.316, 346.200], ["M9", 233.566, 334.200], ["M9", 233.566, 340.200], ["M9", 233.566, 346.200]]

# Port budgets beside the specification's: drivers and loads of every
# port, the test pins (a third of the period outside), and the bus
# budgets again in the shift and capture modes.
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
modes = ["shift", "capture"]
input_ns = [0.0, 0.355]

[[timing.port]]
name = "cmd_*"
modes = ["shift", "capture"]
input_ns = [0.0, 1.8]

[[timing.port]]
name = "smp_*"
modes = ["shift", "capture"]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 1.666]
output_ns = [0.0, 1.666]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0
