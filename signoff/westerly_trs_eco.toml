include = ["signoff/westerly_trs.limits.toml", "signoff/westerly_trs.common.toml"]
design = "eco/design.json"

[vars]
frozen = "build/flow/results/ihp-sg13g2/westerly_trs/base"
eco = "build/flow/results/ihp-sg13g2/westerly_trs/eco"

# The post-ECO database, and the patched RTL synthesised again for equivalence.
[files]
synth = "$eco/1_2_yosys.v"
odb = "$eco/6_final.odb"
gds = "$eco/6_final_fill.gds"

# Metal-only change on the spare cells of the frozen layout.
[frozen]
start = "$frozen/6_final.odb"
keep = ["base_layers", "logic", "pins", "outline"]
except = [
    "spare_*",                  # spare flops for the detects, the flag and the clear strobe, with their gates and antenna buffers
    "u_regs.s_axil_rdata[1]",   # read data bit 1 takes the flag where the frozen design reads 0
]
reason = "the late change adds the OVERFLOW flag of STATUS bit 1 on spare cells alone; the read data register of bit 1 is the only frozen cell whose input cone changes"
