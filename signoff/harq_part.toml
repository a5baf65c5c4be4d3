include = "signoff/harq_part.limits.toml"
design = "designs/harq_part.json"

[files]
synth = "build/harq_part/synth/harq_part.v"
def = "build/harq_part/final.def"
gds = "build/harq_part/final.gds"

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

# Port budgets around half the cycle, moved by the partition's own clock
# tree, which the top does not balance away; see Partition port budgets.
[[timing.port]]
name = ["*"]
modes = ["func", "mbist"]
input_ns = [-0.15, 0.475]
output_ns = [0.0, 0.775]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [-0.15, 4.85]
output_ns = [0.0, 5.15]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0
