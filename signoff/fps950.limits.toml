# argenteuil-fps, 950 MHz speed grade: the specification's limits
# As the 850 MHz part, with the core clock at 950 MHz in functional mode

kind = "block"
kit = "asap7"

# Planned cells, with room above the first synthesis (85,130 at window depth 12);
# the command allows 1.5 times this, buffers and ties aside
cells = 100000

[limits]
# 3% per rail at 1.25 times each workload's power; static drop scales with current
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
# Crossings and asynchronous inputs, one core period
max_delay_ns = 1.052

# Clocks by mode

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.052
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.035]

# Four staggered group clocks at the scan shift rate, 250 MHz
[[timing.clock]]
name = ["shift_clk*"]
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.035]

# Stagger source, four times the shift rate
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.035]

# Scan capture at the tester rate
[[timing.clock]]
name = ["clk"]
modes = ["capture"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.010, 0.035]

# Port budgets by interface

[[timing.port]]
name = ["ren_*"]
modes = ["func", "capture"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = ["iss_*"]
modes = ["func", "capture"]
output_pct = [0, 40]

[[timing.port]]
name = ["wb_*"]
modes = ["func", "capture"]
input_pct = [0, 40]

[[timing.port]]
name = ["flush_*"]
modes = ["func", "capture"]
input_pct = [0, 50]

# Load pipeline and hit signal across the core
[[timing.port]]
name = ["lsu_*"]
modes = ["func", "capture"]
input_pct = [0, 65]
output_pct = [0, 65]

[[timing.port]]
name = ["reg_*"]
modes = ["func", "capture"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["scan_*"]
modes = ["shift", "capture"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Sustained full-rate workload, counted over its steady window
[[goal]]
figure = "bench_dispatch_per_kcycle"
min = 4000

[[goal]]
figure = "bench_promote_per_kcycle"
min = 4000

[[goal]]
figure = "bench_issue_per_kcycle"
min = 4000

# Promotion without contention, due to eligible for select
[[goal]]
figure = "bench_promote_latency_max"
max = 4

# Outline frozen at RTL freeze: 3:2 at 48% for the netlist at freeze,
# die 204.39 x 137.70 um around a core of 200.07 x 133.38 um
[[goal]]
figure = "die_area_um2"
min = 28140
max = 28150
