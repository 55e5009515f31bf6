include = ["signoff/wpe.limits.toml", "signoff/wpe_sources.toml", "signoff/wpe_block.toml"]
design = "design.json"

[files]
synth = "build/flow/results/1_synth.v"
def = "build/flow/results/6_final.def"
gds = "build/flow/results/6_final.gds"
