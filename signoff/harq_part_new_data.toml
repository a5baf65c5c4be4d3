# The partition after the functional ECO of eco/new_data.patch, made on a
# copy of the frozen routed database, under the specification's limits.
include = ["signoff/harq_part.limits.toml", "signoff/harq_part.common.toml"]
design = "build/eco_new_data/src/designs/harq_part.json"

[files]
synth = "build/eco_new_data/synth/harq_part_patched.v"
def = "build/eco_new_data/harq_part/final.def"
gds = "build/eco_new_data/harq_part/final.gds"

# Only the changed register's input logic and its wires may differ from
# the frozen layout. The register keeps its place and its clock under its
# new name, and the two gates that fed it are replaced.
[frozen]
start = "build/harq_part/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["u_desc_rmw.walk_cbgfi$_DFFE_PP_", "u_desc_rmw.walk_flush_all$_DFFE_PP_", "_34415_", "_45853_"]
reason = "a functional ECO on the routed partition: new data flushes every CBG of its grant"

# The ECO's own targets: no frozen cell moves, and the change stays within
# a few cells and within 0.1% of the partition's 40,147 nets.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 10

[[goal]]
figure = "nets_rerouted"
max = 40
