# Settings shared by the sign-off configurations of the block, its ECO layouts, its 122.88 MHz grade and their
# DRC runs, each of which names its design description and its layout under [files] and includes the modes of
# its clocks (signoff/sfbc_decoder_modes.toml at 115 MHz)
patience = 3
# The register clock is the core clock divided by two, with rising edges aligned
related_clocks = [["clk", "axil_clk"]]

# Memories
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after the floorplan"

# Clocks and resets
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "axil_rst_n"]
modes = ["func"]
reason = "each reset is synchronized to its own clock in reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n", "axil_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers from their ports, so scan controls the resets directly"

# Structure
[[allow]]
what = "unread_input"
names = ["s_axis_tlast"]
reason = "the subcarrier and symbol index in s_axis_tuser mark the symbol end"

[[allow]]
what = "unread_input"
names = ["s_axis_tdata[12]", "s_axis_tdata[13]", "s_axis_tdata[14]", "s_axis_tdata[15]",
         "s_axis_tdata[28]", "s_axis_tdata[29]", "s_axis_tdata[30]", "s_axis_tdata[31]",
         "s_axis_tdata[44]", "s_axis_tdata[45]", "s_axis_tdata[46]", "s_axis_tdata[47]",
         "s_axis_tdata[60]", "s_axis_tdata[61]", "s_axis_tdata[62]", "s_axis_tdata[63]"]
reason = "each 16-bit lane carries a 12-bit sample; bits 15:12 are its sign extension and are not read"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "registers are 32 bits wide and decoded on address bits 7:2, so the byte offset within a word is not read"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp", "s_axil_rresp"]
reason = "every AXI4-Lite response is OKAY"

[power]
mode = "func"
workload = "test=workload,seed=1"
