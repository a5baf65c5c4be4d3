include = ["signoff/harq_top.limits.toml", "signoff/harq_top.bumps.toml", "signoff/harq_top.coverage.toml",
           "signoff/harq_top.common.toml"]
design = "designs/harq_top.json"
patience = 3

[files]
synth = "build/harq_top/synth/harq_top.v"
def = "build/harq_top/final.def"
gds = "build/harq_top/final.gds"

# the hardened carrier partition, eight copies
[[macro]]
name = "harq_part"
lef = "build/harq_part/abstract/harq_part.lef"
lib = { slow = "build/harq_part/abstract/harq_part_SS.lib", typical = "build/harq_part/abstract/harq_part_TT.lib", fast = "build/harq_part/abstract/harq_part_FF.lib" }
gds = "build/harq_part/final.gds"
