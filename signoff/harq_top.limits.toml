kind = "block"
kit = "asap7"

# ceiling at twice the 17,000-cell estimate
cells = 34000

# top share of the 3% static drop
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# core clock, 800 MHz, setup uncertainty 2.8%, hold 8 ps
[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.035]

# register port clock, 200 MHz, asynchronous
[[timing.clock]]
name = ["reg_clk"]
modes = ["func", "mbist"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.14]

# scan shift, 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.28]

# port budgets as shares of the clock period
[[timing.port]]
name = ["grant_*"]
modes = ["func", "mbist"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = ["fb_*"]
modes = ["func", "mbist"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["job*"]
modes = ["func", "mbist"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["res*"]
modes = ["func", "mbist"]
input_pct = [0, 50]

[[timing.port]]
name = ["occ_*"]
modes = ["func", "mbist"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = ["llr_*"]
modes = ["func", "mbist"]
input_pct = [0, 50]
output_pct = [0, 50]

# register port, against its own 5 ns clock
[[timing.port]]
name = ["reg_*"]
modes = ["func", "mbist"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["scan_*"]
modes = ["func", "mbist"]
input_pct = [0, 50]
output_pct = [0, 50]

# every port during scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# throughput and latency, from the bench's FIGURE lines
[[goal]]
figure = "bench_jobs_per_cycle"
min = 1.0

[[goal]]
figure = "bench_results_per_cycle"
min = 1.0

[[goal]]
figure = "bench_llr_latency_cycles"
min = 3.0
max = 3.0

[[goal]]
figure = "bench_grant_to_job_cycles"
max = 12.0

# outline: one row of partitions at 54% utilization, channels within 12 um
[[goal]]
figure = "die_area_um2"
max = 156000.0

# about 2.4:1, long side west to east
[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 2.28
max = 2.52
