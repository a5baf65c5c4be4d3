[[mode]]
name = "func"
sdc = ["constraints/harq_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/harq_top/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/harq_top/mbist.sdc"]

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

# Reserved bits of the port formats: inputs are ignored and outputs driven
# low, as the specification's formats state.
[[allow]]
what = "unread_input"
names = ["grant_data[79]", "occ_data[19]", "occ_data[20]", "occ_data[21]", "occ_data[22]", "occ_data[23]", "occ_data[24]", "occ_data[25]",
         "occ_data[26]", "occ_data[27]", "occ_data[28]", "occ_data[29]", "occ_data[30]", "occ_data[31]", "res0_data[24]", "res0_data[25]",
         "res0_data[26]", "res0_data[27]", "res0_data[28]", "res0_data[29]", "res0_data[30]", "res0_data[31]", "res0_data[32]", "res0_data[33]",
         "res0_data[34]", "res0_data[35]", "res0_data[36]", "res0_data[37]", "res0_data[38]", "res0_data[39]", "res0_data[40]", "res0_data[41]",
         "res0_data[42]", "res0_data[43]", "res0_data[44]", "res0_data[45]", "res0_data[46]", "res0_data[47]", "res1_data[24]", "res1_data[25]",
         "res1_data[26]", "res1_data[27]", "res1_data[28]", "res1_data[29]", "res1_data[30]", "res1_data[31]", "res1_data[32]", "res1_data[33]",
         "res1_data[34]", "res1_data[35]", "res1_data[36]", "res1_data[37]", "res1_data[38]", "res1_data[39]", "res1_data[40]", "res1_data[41]",
         "res1_data[42]", "res1_data[43]", "res1_data[44]", "res1_data[45]", "res1_data[46]", "res1_data[47]", "res2_data[24]", "res2_data[25]",
         "res2_data[26]", "res2_data[27]", "res2_data[28]", "res2_data[29]", "res2_data[30]", "res2_data[31]", "res2_data[32]", "res2_data[33]",
         "res2_data[34]", "res2_data[35]", "res2_data[36]", "res2_data[37]", "res2_data[38]", "res2_data[39]", "res2_data[40]", "res2_data[41]",
         "res2_data[42]", "res2_data[43]", "res2_data[44]", "res2_data[45]", "res2_data[46]", "res2_data[47]", "res3_data[24]", "res3_data[25]",
         "res3_data[26]", "res3_data[27]", "res3_data[28]", "res3_data[29]", "res3_data[30]", "res3_data[31]", "res3_data[32]", "res3_data[33]",
         "res3_data[34]", "res3_data[35]", "res3_data[36]", "res3_data[37]", "res3_data[38]", "res3_data[39]", "res3_data[40]", "res3_data[41]",
         "res3_data[42]", "res3_data[43]", "res3_data[44]", "res3_data[45]", "res3_data[46]", "res3_data[47]"]
reason = "reserved bits: grant bit 79, occupancy release bits 31:19 and result bits 47:24 of each lane"

[[allow]]
what = "constant_output"
names = ["fb_data[49]", "fb_data[50]", "fb_data[51]", "fb_data[52]", "fb_data[53]", "fb_data[54]", "fb_data[55]", "fb_data[56]",
         "fb_data[57]", "fb_data[58]", "fb_data[59]", "fb_data[60]", "fb_data[61]", "fb_data[62]", "fb_data[63]"]
reason = "reserved feedback bits 63:49, driven low"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func", "mbist"]
reason = "outside pins, each reaching only its own two-flop synchronizers in rst_ctl"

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
from = ["u_reg_if.access_write*", "u_reg_if.access_addr*", "u_reg_if.access_wdata*"]
reason = "captured on reg_clk before the request is raised and held until the acknowledge, so the core reads them only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_if.core_rdata*"]
reason = "written only while the acknowledge is low and read by the port side only after the synchronized acknowledge"

# the bump feed points are written from the layout's mesh
[[rebuilt]]
committed = "signoff/harq_top.bumps.toml"
built = "build/harq_top/bumps.toml"
