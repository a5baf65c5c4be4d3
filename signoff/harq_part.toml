include = ["signoff/harq_part.limits.toml", "signoff/harq_part.common.toml"]
design = "designs/harq_part.json"

[files]
synth = "build/harq_part/synth/harq_part.v"
def = "build/harq_part/final.def"
gds = "build/harq_part/final.gds"
