include = ["signoff/wpe_compact.limits.toml", "signoff/wpe_compact_sources.toml", "signoff/wpe_block.toml"]
design = "build/eco3/design.json"

# The compact derivative, built afresh from revision 3's sources, which equivalence compares it with.
[files]
synth = "build/compact/results/1_synth.v"
def = "build/compact/results/6_final.def"
gds = "build/compact/results/6_final.gds"
