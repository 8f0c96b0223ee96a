# Gate-level simulation, LVS and the decks on 107,000 cells outlast the stock time-outs.
patience = 3

# The AXI4-Lite clock is divided from the core source and phase-aligned.
related_clocks = [["clk", "axil_clk"]]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["flow/constraints/westerly_trs.sdc", "flow/constraints/westerly_trs_scan.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["flow/constraints/westerly_trs.sdc", "flow/constraints/westerly_trs_scan.sdc"]
vars = { MODE = "shift" }

[timing]
# Longest bound on the asynchronous resets, one core cycle less its setup uncertainty.
max_delay_ns = 8.0

# Every port is driven by a chip-level buffer and sees one buffer input and a short wire.
# The scan ports in every mode, and the stream ports in shift, get 2 ns outside.
[[timing.port]]
name = "*"
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "axil_rst_n"]
modes = ["func"]
reason = "each reset is asynchronous to both clocks and enters a two-stage synchronizer on its own clock"

[[crossing]]
scheme = "other"
from = ["rst_n", "axil_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers and the tester holds both resets high through shift"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops and stitches the chains after synthesis"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp", "s_axil_rresp"]
reason = "every AXI4-Lite response is OKAY, so both response codes are tied to 0"

[[allow]]
what = "unread_input"
names = [
    "s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]",
    "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]",
    "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]",
    "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]",
    "s_axil_wstrb[3]",
]
reason = "address bits 1:0 are ignored and no register has a writable bit above 19, so the top data byte lane is never read"
