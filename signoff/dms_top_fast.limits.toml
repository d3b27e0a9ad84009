# dms_top_fast: the control top with its twelve tiles at the 0.9 ns speed grade (1.11 GHz),
# with the function of release 1.1.
kind = "block"
kit = "asap7"

# Planned size 12,000 cells of its own; this is a ceiling of twice that.
cells = 24000

[limits]
# 3% per rail shared between the levels: 1.8% at the top, 1.2% inside a tile.
ir_drop_pct = 1.8

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# Core clock of the grade
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.9
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# AXI clock, divided by two from clk
[[timing.clock]]
name = "aclk"
modes = ["func"]
period_ns = 1.8
uncertainty_ns = [0.010, 0.060]

# Port budgets stay the absolute times of the 1.0 GHz part; they do not scale with the period.
# Candidate inputs
[[timing.port]]
name = "cand*"
modes = ["func"]
input_ns = [0.0, 0.45]

# Result outputs
[[timing.port]]
name = "res_*"
modes = ["func"]
output_ns = [0.0, 0.40]

# AXI4-Lite
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.90]
output_ns = [0.0, 0.90]

# Every port, every mode: drive and load at the boundary
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Throughput: one crossing every 25 cycles, sustained over the workload
[[goal]]
figure = "bench_cycles_per_event"
max = 25

# First result word within 64 cycles of the first candidate, worst event
[[goal]]
figure = "bench_first_word_latency_cycles"
max = 64

# The grade keeps the released outline: 562.464 x 151.2 um.
[[goal]]
figure = "die_area_um2"
max = 85045
