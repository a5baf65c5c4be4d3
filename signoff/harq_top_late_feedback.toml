# The top with the partition of the functional ECO of eco/late_feedback.patch,
# which follows eco/new_data.patch and eco/late_grant.patch.
# Its routed database is the frozen one, timed with the changed partition's
# views; its GDS holds the changed partition, and its bench runs the
# patched RTL.
include = ["signoff/harq_top.limits.toml", "signoff/harq_top.bumps.toml", "signoff/harq_top.coverage.toml",
           "signoff/harq_top.common.toml"]
design = "build/eco_late_feedback/src/designs/harq_top.json"
patience = 3

[files]
synth = "build/harq_top/synth/harq_top.v"
def = "build/eco_late_feedback/harq_top/final.def"
gds = "build/eco_late_feedback/harq_top/final.gds"

# the changed partition, eight copies, and its own sign-off run
[[macro]]
name = "harq_part"
lef = "build/eco_late_feedback/harq_part/abstract/harq_part.lef"
lib = { slow = "build/eco_late_feedback/harq_part/abstract/harq_part_SS.lib", typical = "build/eco_late_feedback/harq_part/abstract/harq_part_TT.lib", fast = "build/eco_late_feedback/harq_part/abstract/harq_part_FF.lib" }
gds = "build/eco_late_feedback/harq_part/final.gds"
report = "build/signoff/harq_part_late_feedback/report.json"

# The ECO stage left the top's routed database as it was frozen (its DEF is
# the same byte for byte), and sign-off refuses a start that equals the
# final layout. The start is therefore the frozen top before its fill, the
# last stage of the frozen flow, so the check covers every cell, wire, pin
# and the clock tree of the top but not its fill.
[frozen]
start = "build/harq_top/10_eco.def"
keep = ["ports", "netlist", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
reason = "the ECO changes logic inside the partition only, so the top's own layout stays as it was frozen"

# The ECO's own target: nothing of the top's own layout changes.
[[goal]]
figure = "nets_rerouted"
max = 0
