include = ["signoff/westerly_trs.limits.toml", "signoff/westerly_trs.common.toml"]
design = "design.json"

[vars]
results = "build/flow/results/ihp-sg13g2/westerly_trs/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final_fill.gds"
