include = "signoff/biarritz_seq.limits.toml"
design = "design.json"

# 45,000 cells and nine SRAMs on 3.9 mm2: every tool gets three times its time-out
patience = 3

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
