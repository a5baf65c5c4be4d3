# The partition after the functional ECO of eco/late_grant.patch, made on a
# copy of the routed database of the ECO new_data, whose patch it includes,
# under the specification's limits.
include = ["signoff/harq_part.limits.toml", "signoff/harq_part.common.toml"]
design = "build/eco_late_grant/src/designs/harq_part.json"

[files]
synth = "build/eco_late_grant/synth/harq_part_patched.v"
def = "build/eco_late_grant/harq_part/final.def"
gds = "build/eco_late_grant/harq_part/final.gds"

# The change reaches every register behind a grant's start, so gates of that
# logic are replaced and moved wires rerouted, but no cell that stays may
# move. The new register joins the clock tree.
[frozen]
start = "build/eco_new_data/harq_part/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_desc_rmw.head_late*"]
reason = "a functional ECO on the routed partition: a grant past its cut-off before its walk sends its feedback at once"

# The ECO's own targets: no cell that stays moves, and the change stays
# within 2% of the partition's 41,469 cells and 4% of its 40,147 nets.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 800

[[goal]]
figure = "cells_removed"
max = 800

[[goal]]
figure = "nets_rerouted"
max = 1600
