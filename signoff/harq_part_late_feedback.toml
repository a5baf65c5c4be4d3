# The partition after the functional ECO of eco/late_feedback.patch, made on
# a copy of the routed database of the ECO late_grant, whose patches it
# includes, under the specification's limits.
include = ["signoff/harq_part.limits.toml", "signoff/harq_part.common.toml"]
design = "build/eco_late_feedback/src/designs/harq_part.json"

[files]
synth = "build/eco_late_feedback/synth/harq_part_patched.v"
def = "build/eco_late_feedback/harq_part/final.def"
gds = "build/eco_late_feedback/harq_part/final.gds"

# The change reaches the grant queue, the walker, the feedback builder and the
# open-CBG table's close order, so the input logic of those registers is
# replaced and moved wires rerouted, but no cell that stays may move. The new
# registers join the clock tree.
[frozen]
start = "build/eco_late_grant/harq_part/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_grant_q.mark*", "u_desc_rmw.skip_*", "u_desc_rmw.walk_new*", "u_fb_build.stage_*",
          "u_fb_build.late_*", "u_fb_build.order_*", "u_cbg_track.rec_last*"]
reason = "a functional ECO on the routed partition: every grant's feedback word leaves by its deadline"

# The ECO's own targets, set from the patched netlist before routing (its
# record gives the derivation): no cell that stays moves; 2,963 cells come and
# 684 go as the layout takes on the netlist, with a quarter more for repair
# buffers; 4,649 nets change pins, with 30% more for repair and detours.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 3700

[[goal]]
figure = "cells_removed"
max = 800

[[goal]]
figure = "nets_rerouted"
max = 6000
