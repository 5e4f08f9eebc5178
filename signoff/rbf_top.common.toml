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
sources.VDD = [["M9", 29.884, 16.680], ["M9", 29.884, 22.680], ["M9", 29.884, 28.680], ["M9", 79.884, 16.680], ["M9", 79.884, 22.680], ["M9", 79.884, 28.680], ["M9", 129.884, 16.680], ["M9", 129.884, 22.680], ["M9", 129.884, 28.680], ["M9", 179.884, 16.680], ["M9", 179.884, 22.680], ["M9", 179.884, 28.680], ["M9", 229.884, 16.680], ["M9", 229.884, 22.680], ["M9", 229.884, 28.680], ["M9", 29.884, 62.040], ["M9", 29.884, 68.040], ["M9", 29.884, 74.040], ["M9", 79.884, 62.040], ["M9", 79.884, 68.040], ["M9", 79.884, 74.040], ["M9", 129.884, 62.040], ["M9", 129.884, 68.040], ["M9", 129.884, 74.040], ["M9", 179.884, 62.040], ["M9", 179.884, 68.040], ["M9", 179.884, 74.040], ["M9", 229.884, 62.040], ["M9", 229.884, 68.040], ["M9", 229.884, 74.040], ["M9", 29.884, 107.400], ["M9", 29.884, 113.400], ["M9", 29.884, 119.400], ["M9", 79.884, 107.400], ["M9", 79.884, 113.400], ["M9", 79.884, 119.400], ["M9", 129.884, 107.400], ["M9", 129.884, 113.400], ["M9", 129.884, 119.400], ["M9", 179.884, 107.400], ["M9", 179.884, 113.400], ["M9", 179.884, 119.400], ["M9", 229.884, 107.400], ["M9", 229.884, 113.400], ["M9", 229.884, 119.400], ["M9", 29.884, 152.760], ["M9", 29.884, 158.760], ["M9", 29.884, 164.760], ["M9", 79.884, 152.760], ["M9", 79.884, 158.760], ["M9", 79.884, 164.760], ["M9", 129.884, 152.760], ["M9", 129.884, 158.760], ["M9", 129.884, 164.760], ["M9", 179.884, 152.760], ["M9", 179.884, 158.760], ["M9", 179.884, 164.760], ["M9", 229.884, 152.760], ["M9", 229.884, 158.760], ["M9", 229.884, 164.760], ["M9", 29.884, 198.120], ["M9", 29.884, 204.120], ["M9", 29.884, 210.120], ["M9", 79.884, 198.120], ["M9", 79.884, 204.120], ["M9", 79.884, 210.120], ["M9", 129.884, 198.120], ["M9", 129.884, 204.120], ["M9", 129.884, 210.120], ["M9", 179.884, 198.120], ["M9", 179.884, 204.120], ["M9", 179.884, 210.120], ["M9", 229.884, 198.120], ["M9", 229.884, 204.120], ["M9", 229.884, 210.120], ["M9", 29.884, 243.480], ["M9", 29.884, 249.480], ["M9", 29.884, 255.480], ["M9", 79.884, 243.480], ["M9", 79.884, 249.480], ["M9", 79.884, 255.480], ["M9", 129.884, 243.480], ["M9", 129.884, 249.480], ["M9", 129.884, 255.480], ["M9", 179.884, 243.480], ["M9", 179.884, 249.480], ["M9", 179.884, 255.480], ["M9", 229.884, 243.480], ["M9", 229.884, 249.480], ["M9", 229.884, 255.480], ["M9", 29.884, 288.840], ["M9", 29.884, 294.840], ["M9", 29.884, 300.840], ["M9", 79.884, 288.840], ["M9", 79.884, 294.840], ["M9", 79.884, 300.840], ["M9", 129.884, 288.840], ["M9", 129.884, 294.840], ["M9", 129.884, 300.840], ["M9", 179.884, 288.840], ["M9", 179.884, 294.840], ["M9", 179.884, 300.840], ["M9", 229.884, 288.840], ["M9", 229.884, 294.840], ["M9", 229.884, 300.840], ["M9", 29.884, 334.200], ["M9", 29.884, 340.200], ["M9", 29.884, 346.200], ["M9", 79.884, 334.200], ["M9", 79.884, 340.200], ["M9", 79.884, 346.200], ["M9", 129.884, 334.200], ["M9", 129.884, 340.200], ["M9", 129.884, 346.200], ["M9", 179.884, 334.200], ["M9", 179.884, 340.200], ["M9", 179.884, 346.200], ["M9", 229.884, 334.200], ["M9", 229.884, 340.200], ["M9", 229.884, 346.200]]
sources.VSS = [["M9", 26.884, 16.680], ["M9", 26.884, 22.680], ["M9", 26.884, 28.680], ["M9", 76.884, 16.680], ["M9", 76.884, 22.680], ["M9", 76.884, 28.680], ["M9", 126.884, 16.680], ["M9", 126.884, 22.680], ["M9", 126.884, 28.680], ["M9", 176.884, 16.680], ["M9", 176.884, 22.680], ["M9", 176.884, 28.680], ["M9", 226.884, 16.680], ["M9", 226.884, 22.680], ["M9", 226.884, 28.680], ["M9", 26.884, 62.040], ["M9", 26.884, 68.040], ["M9", 26.884, 74.040], ["M9", 76.884, 62.040], ["M9", 76.884, 68.040], ["M9", 76.884, 74.040], ["M9", 126.884, 62.040], ["M9", 126.884, 68.040], ["M9", 126.884, 74.040], ["M9", 176.884, 62.040], ["M9", 176.884, 68.040], ["M9", 176.884, 74.040], ["M9", 226.884, 62.040], ["M9", 226.884, 68.040], ["M9", 226.884, 74.040], ["M9", 26.884, 107.400], ["M9", 26.884, 113.400], ["M9", 26.884, 119.400], ["M9", 76.884, 107.400], ["M9", 76.884, 113.400], ["M9", 76.884, 119.400], ["M9", 126.884, 107.400], ["M9", 126.884, 113.400], ["M9", 126.884, 119.400], ["M9", 176.884, 107.400], ["M9", 176.884, 113.400], ["M9", 176.884, 119.400], ["M9", 226.884, 107.400], ["M9", 226.884, 113.400], ["M9", 226.884, 119.400], ["M9", 26.884, 152.760], ["M9", 26.884, 158.760], ["M9", 26.884, 164.760], ["M9", 76.884, 152.760], ["M9", 76.884, 158.760], ["M9", 76.884, 164.760], ["M9", 126.884, 152.760], ["M9", 126.884, 158.760], ["M9", 126.884, 164.760], ["M9", 176.884, 152.760], ["M9", 176.884, 158.760], ["M9", 176.884, 164.760], ["M9", 226.884, 152.760], ["M9", 226.884, 158.760], ["M9", 226.884, 164.760], ["M9", 26.884, 198.120], ["M9", 26.884, 204.120], ["M9", 26.884, 210.120], ["M9", 76.884, 198.120], ["M9", 76.884, 204.120], ["M9", 76.884, 210.120], ["M9", 126.884, 198.120], ["M9", 126.884, 204.120], ["M9", 126.884, 210.120], ["M9", 176.884, 198.120], ["M9", 176.884, 204.120], ["M9", 176.884, 210.120], ["M9", 226.884, 198.120], ["M9", 226.884, 204.120], ["M9", 226.884, 210.120], ["M9", 26.884, 243.480], ["M9", 26.884, 249.480], ["M9", 26.884, 255.480], ["M9", 76.884, 243.480], ["M9", 76.884, 249.480], ["M9", 76.884, 255.480], ["M9", 126.884, 243.480], ["M9", 126.884, 249.480], ["M9", 126.884, 255.480], ["M9", 176.884, 243.480], ["M9", 176.884, 249.480], ["M9", 176.884, 255.480], ["M9", 226.884, 243.480], ["M9", 226.884, 249.480], ["M9", 226.884, 255.480], ["M9", 26.884, 288.840], ["M9", 26.884, 294.840], ["M9", 26.884, 300.840], ["M9", 76.884, 288.840], ["M9", 76.884, 294.840], ["M9", 76.884, 300.840], ["M9", 126.884, 288.840], ["M9", 126.884, 294.840], ["M9", 126.884, 300.840], ["M9", 176.884, 288.840], ["M9", 176.884, 294.840], ["M9", 176.884, 300.840], ["M9", 226.884, 288.840], ["M9", 226.884, 294.840], ["M9", 226.884, 300.840], ["M9", 26.884, 334.200], ["M9", 26.884, 340.200], ["M9", 26.884, 346.200], ["M9", 76.884, 334.200], ["M9", 76.884, 340.200], ["M9", 76.884, 346.200], ["M9", 126.884, 334.200], ["M9", 126.884, 340.200], ["M9", 126.884, 346.200], ["M9", 176.884, 334.200], ["M9", 176.884, 340.200], ["M9", 176.884, 346.200], ["M9", 226.884, 334.200], ["M9", 226.884, 340.200], ["M9", 226.884, 346.200]]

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
