include = ["signoff/harq_top.limits.toml", "signoff/harq_top.bumps.toml", "signoff/harq_top.coverage.toml"]
design = "designs/harq_top.json"
patience = 3

[files]
synth = "build/harq_top/synth/harq_top.v"
def = "build/harq_top/final.def"
gds = "build/harq_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/harq_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/harq_top/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/harq_top/mbist.sdc"]

# the hardened carrier partition, eight copies
[[macro]]
name = "harq_part"
lef = "build/harq_part/abstract/harq_part.lef"
lib = { slow = "build/harq_part/abstract/harq_part_SS.lib", typical = "build/harq_part/abstract/harq_part_TT.lib", fast = "build/harq_part/abstract/harq_part_FF.lib" }
gds = "build/harq_part/final.gds"

# memories inside the partitions
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's scan flops are swapped in and its eight chains stitched after the first placement"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func", "mbist"]
reason = "outside pins, each reaching only its own two-flop synchronizers in rst_ctl"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "with test_mode high the resets come straight from the pins, which the tester drives in step with the scan clocks"

[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "held by the tester for a whole test and tied low in functional operation"

# register port, between reg_clk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_if.cross_req*"]
reason = "request level from the port side into the core side"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_if.cross_ack*", "u_reg_if.core_idle*"]
reason = "acknowledge and idle levels from the core side into the port side"

[[crossing]]
scheme = "qualified"
from = ["u_reg_if.acc_write*", "u_reg_if.acc_addr*", "u_reg_if.acc_wdata*"]
reason = "captured on reg_clk before the request is raised and held until the acknowledge, so the core reads them only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_if.core_rdata*"]
reason = "written only while the acknowledge is low and read by the port side only after the synchronized acknowledge"

# the bump feed points are written from the layout's mesh
[[rebuilt]]
committed = "signoff/harq_top.bumps.toml"
built = "build/harq_top/bumps.toml"
