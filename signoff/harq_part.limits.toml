kind = "block"
kit = "asap7"

# ceiling at twice the 26,000-cell estimate
cells = 52000

# partition share of the 3% static drop
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# 3 mW per active macro
[power.macro_mw]
fakeram_256x64 = 3.0
fakeram7_256x32 = 3.0
fakeregfile_64x64 = 3.0

# core clock, 800 MHz, setup uncertainty 2.8%, hold 8 ps
[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.035]

# scan shift, 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.28]

# outline at 54% utilization of the synthesized cell and memory area
[[goal]]
figure = "die_area_um2"
max = 11400.0
