include = ["signoff/ragusa_rca.limits.toml", "signoff/ragusa_rca.common.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/ragusa_rca.v"
def = "build/flow/results/asap7/ragusa_rca/base/6_final.def"
gds = "build/flow/results/asap7/ragusa_rca/base/6_final.gds"
