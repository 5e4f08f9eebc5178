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

# Power comes in at the chip's bumps over the block, one net to a bump,
# on M9 at three points along each strap under a pad (flow/top/bumps.tcl
# places them and writes this list to its bump report).
[power]
sources.VDD = [["M9", 23.634, 16.680], ["M9", 23.634, 22.680], ["M9", 23.634, 28.680], ["M9", 29.884, 16.680], ["M9", 29.884, 22.680], ["M9", 29.884, 28.680], ["M9", 123.634, 16.680], ["M9", 123.634, 22.680], ["M9", 123.634, 28.680], ["M9", 129.884, 16.680], ["M9", 129.884, 22.680], ["M9", 129.884, 28.680], ["M9", 223.634, 16.680], ["M9", 223.634, 22.680], ["M9", 223.634, 28.680], ["M9", 229.884, 16.680], ["M9", 229.884, 22.680], ["M9", 229.884, 28.680], ["M9", 73.634, 62.040], ["M9", 73.634, 68.040], ["M9", 73.634, 74.040], ["M9", 79.884, 62.040], ["M9", 79.884, 68.040], ["M9", 79.884, 74.040], ["M9", 173.634, 62.040], ["M9", 173.634, 68.040], ["M9", 173.634, 74.040], ["M9", 179.884, 62.040], ["M9", 179.884, 68.040], ["M9", 179.884, 74.040], ["M9", 23.634, 107.400], ["M9", 23.634, 113.400], ["M9", 23.634, 119.400], ["M9", 29.884, 107.400], ["M9", 29.884, 113.400], ["M9", 29.884, 119.400], ["M9", 123.634, 107.400], ["M9", 123.634, 113.400], ["M9", 123.634, 119.400], ["M9", 129.884, 107.400], ["M9", 129.884, 113.400], ["M9", 129.884, 119.400], ["M9", 223.634, 107.400], ["M9", 223.634, 113.400], ["M9", 223.634, 119.400], ["M9", 229.884, 107.400], ["M9", 229.884, 113.400], ["M9", 229.884, 119.400], ["M9", 73.634, 152.760], ["M9", 73.634, 158.760], ["M9", 73.634, 164.760], ["M9", 79.884, 152.760], ["M9", 79.884, 158.760], ["M9", 79.884, 164.760], ["M9", 173.634, 152.760], ["M9", 173.634, 158.760], ["M9", 173.634, 164.760], ["M9", 179.884, 152.760], ["M9", 179.884, 158.760], ["M9", 179.884, 164.760], ["M9", 23.634, 198.120], ["M9", 23.634, 204.120], ["M9", 23.634, 210.120], ["M9", 29.884, 198.120], ["M9", 29.884, 204.120], ["M9", 29.884, 210.120], ["M9", 123.634, 198.120], ["M9", 123.634, 204.120], ["M9", 123.634, 210.120], ["M9", 129.884, 198.120], ["M9", 129.884, 204.120], ["M9", 129.884, 210.120], ["M9", 223.634, 198.120], ["M9", 223.634, 204.120], ["M9", 223.634, 210.120], ["M9", 229.884, 198.120], ["M9", 229.884, 204.120], ["M9", 229.884, 210.120], ["M9", 73.634, 243.480], ["M9", 73.634, 249.480], ["M9", 73.634, 255.480], ["M9", 79.884, 243.480], ["M9", 79.884, 249.480], ["M9", 79.884, 255.480], ["M9", 173.634, 243.480], ["M9", 173.634, 249.480], ["M9", 173.634, 255.480], ["M9", 179.884, 243.480], ["M9", 179.884, 249.480], ["M9", 179.884, 255.480], ["M9", 23.634, 288.840], ["M9", 23.634, 294.840], ["M9", 23.634, 300.840], ["M9", 29.884, 288.840], ["M9", 29.884, 294.840], ["M9", 29.884, 300.840], ["M9", 123.634, 288.840], ["M9", 123.634, 294.840], ["M9", 123.634, 300.840], ["M9", 129.884, 288.840], ["M9", 129.884, 294.840], ["M9", 129.884, 300.840], ["M9", 223.634, 288.840], ["M9", 223.634, 294.840], ["M9", 223.634, 300.840], ["M9", 229.884, 288.840], ["M9", 229.884, 294.840], ["M9", 229.884, 300.840], ["M9", 73.634, 334.200], ["M9", 73.634, 340.200], ["M9", 73.634, 346.200], ["M9", 79.884, 334.200], ["M9", 79.884, 340.200], ["M9", 79.884, 346.200], ["M9", 173.634, 334.200], ["M9", 173.634, 340.200], ["M9", 173.634, 346.200], ["M9", 179.884, 334.200], ["M9", 179.884, 340.200], ["M9", 179.884, 346.200]]
sources.VSS = [["M9", 76.884, 16.680], ["M9", 76.884, 22.680], ["M9", 76.884, 28.680], ["M9", 83.134, 16.680], ["M9", 83.134, 22.680], ["M9", 83.134, 28.680], ["M9", 176.884, 16.680], ["M9", 176.884, 22.680], ["M9", 176.884, 28.680], ["M9", 183.134, 16.680], ["M9", 183.134, 22.680], ["M9", 183.134, 28.680], ["M9", 26.884, 62.040], ["M9", 26.884, 68.040], ["M9", 26.884, 74.040], ["M9", 33.134, 62.040], ["M9", 33.134, 68.040], ["M9", 33.134, 74.040], ["M9", 126.884, 62.040], ["M9", 126.884, 68.040], ["M9", 126.884, 74.040], ["M9", 133.134, 62.040], ["M9", 133.134, 68.040], ["M9", 133.134, 74.040], ["M9", 226.884, 62.040], ["M9", 226.884, 68.040], ["M9", 226.884, 74.040], ["M9", 233.134, 62.040], ["M9", 233.134, 68.040], ["M9", 233.134, 74.040], ["M9", 76.884, 107.400], ["M9", 76.884, 113.400], ["M9", 76.884, 119.400], ["M9", 83.134, 107.400], ["M9", 83.134, 113.400], ["M9", 83.134, 119.400], ["M9", 176.884, 107.400], ["M9", 176.884, 113.400], ["M9", 176.884, 119.400], ["M9", 183.134, 107.400], ["M9", 183.134, 113.400], ["M9", 183.134, 119.400], ["M9", 26.884, 152.760], ["M9", 26.884, 158.760], ["M9", 26.884, 164.760], ["M9", 33.134, 152.760], ["M9", 33.134, 158.760], ["M9", 33.134, 164.760], ["M9", 126.884, 152.760], ["M9", 126.884, 158.760], ["M9", 126.884, 164.760], ["M9", 133.134, 152.760], ["M9", 133.134, 158.760], ["M9", 133.134, 164.760], ["M9", 226.884, 152.760], ["M9", 226.884, 158.760], ["M9", 226.884, 164.760], ["M9", 233.134, 152.760], ["M9", 233.134, 158.760], ["M9", 233.134, 164.760], ["M9", 76.884, 198.120], ["M9", 76.884, 204.120], ["M9", 76.884, 210.120], ["M9", 83.134, 198.120], ["M9", 83.134, 204.120], ["M9", 83.134, 210.120], ["M9", 176.884, 198.120], ["M9", 176.884, 204.120], ["M9", 176.884, 210.120], ["M9", 183.134, 198.120], ["M9", 183.134, 204.120], ["M9", 183.134, 210.120], ["M9", 26.884, 243.480], ["M9", 26.884, 249.480], ["M9", 26.884, 255.480], ["M9", 33.134, 243.480], ["M9", 33.134, 249.480], ["M9", 33.134, 255.480], ["M9", 126.884, 243.480], ["M9", 126.884, 249.480], ["M9", 126.884, 255.480], ["M9", 133.134, 243.480], ["M9", 133.134, 249.480], ["M9", 133.134, 255.480], ["M9", 226.884, 243.480], ["M9", 226.884, 249.480], ["M9", 226.884, 255.480], ["M9", 233.134, 243.480], ["M9", 233.134, 249.480], ["M9", 233.134, 255.480], ["M9", 76.884, 288.840], ["M9", 76.884, 294.840], ["M9", 76.884, 300.840], ["M9", 83.134, 288.840], ["M9", 83.134, 294.840], ["M9", 83.134, 300.840], ["M9", 176.884, 288.840], ["M9", 176.884, 294.840], ["M9", 176.884, 300.840], ["M9", 183.134, 288.840], ["M9", 183.134, 294.840], ["M9", 183.134, 300.840], ["M9", 26.884, 334.200], ["M9", 26.884, 340.200], ["M9", 26.884, 346.200], ["M9", 33.134, 334.200], ["M9", 33.134, 340.200], ["M9", 33.134, 346.200], ["M9", 126.884, 334.200], ["M9", 126.884, 340.200], ["M9", 126.884, 346.200], ["M9", 133.134, 334.200], ["M9", 133.134, 340.200], ["M9", 133.134, 346.200], ["M9", 226.884, 334.200], ["M9", 226.884, 340.200], ["M9", 226.884, 346.200], ["M9", 233.134, 334.200], ["M9", 233.134, 340.200], ["M9", 233.134, 346.200]]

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
