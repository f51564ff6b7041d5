include = "signoff/biarritz_seq.limits.toml"
design = "design.json"

# 45,000 cells and nine SRAMs on 3.9 mm2: every tool gets three times its time-out
patience = 3

# s_axi_aclk is clk divided by two outside the block, so the two are timed
# together and the register handoff between them is a synchronous path.
related_clocks = [["clk", "axi_clk"]]

# the flow's work folder (make FLOW_WORK=...)
[vars]
flow = "build/flow"

[files]
synth = "$flow/results/ihp-sg13g2/biarritz_seq/base/1_2_yosys.v"
odb = "$flow/results/ihp-sg13g2/biarritz_seq/base/6_final.odb"
gds = "$flow/results/ihp-sg13g2/biarritz_seq/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Scan ports exist in the RTL with their outputs tied low. Stitching after
# placement rewires them, and functional mode holds the test inputs low.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# Both resets assert asynchronously and are released through a reset_sync in
# their own domain. In shift, test_mode bypasses the synchronizers and the
# resets are held inactive, so the raw ports reach the flops there.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2"]
modes = ["func"]
reason = "core reset, released through u_core_reset"

[[crossing]]
scheme = "reset"
from = ["s_axi_aresetn"]
to = ["u_axi_reset.stage1", "u_axi_reset.stage2"]
modes = ["func"]
reason = "AXI reset, released through u_axi_reset"

# csr takes the core reset ten core edges late, so that it is still out of
# reset when the last AXI handshake offered before the fall completes. Two
# plain flops synchronize rst_n; the eight behind them only delay it.
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
to = ["u_csr_reset.sync1"]
modes = ["func"]
reason = "core reset into the delayed reset of csr, synchronized by u_csr_reset.sync1 and sync2"

[[crossing]]
scheme = "other"
from = ["rst_n", "s_axi_aresetn"]
modes = ["shift"]
reason = "test_mode bypasses both reset synchronizers in shift, and the resets are held inactive while the chains shift"

# AXI4-Lite inputs that the interface ignores
[[allow]]
what = "unread_input"
names = ["s_axi_awprot", "s_axi_arprot", "s_axi_wstrb", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "any protection value is served alike, byte strobes are ignored and registers are word-aligned (interface, Registers)"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "no writable register field reaches bits 31:24"

# Responses are OKAY (00) or SLVERR (10), so bit 0 is always low.
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the block answers OKAY or SLVERR only, whose low bit is 0"
