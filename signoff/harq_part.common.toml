[[mode]]
name = "func"
sdc = ["constraints/harq_part/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/harq_part/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/harq_part/mbist.sdc"]

# kit memories, with models of the project's own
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
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops, chains and the clock gates' test enables are made in the layout; the RTL drives scan_out low"

# The register bus is the top's 32-bit word bus. Partition registers are
# word-aligned and at most 24 bits wide, so the byte offset and the top data
# byte reach no register.
[[allow]]
what = "unread_input"
names = ["cfg_addr[0]", "cfg_addr[1]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]",
         "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "word-aligned registers of at most 24 bits; the partition decodes cfg_addr[7:2] and reads cfg_wdata[23:0]"

# Port budgets around half the cycle, moved by the partition's own clock
# tree, which the top does not balance away; see Partition port budgets.
[[timing.port]]
name = ["*"]
modes = ["func", "mbist"]
input_ns = [-0.08, 0.475]
output_ns = [0.0, 0.775]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [-0.08, 4.85]
output_ns = [0.0, 5.15]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0
