include = "signoff/westerly_trs.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/ihp-sg13g2/westerly_trs/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/westerly_trs/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/westerly_trs/base/6_final.gds"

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
