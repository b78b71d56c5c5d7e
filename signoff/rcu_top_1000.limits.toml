# rcu_top limits at 1,000 ps: the locked top limits with the core clock's period and setup uncertainty of the revision
kind = "block"
kit = "asap7"
cells = 28000

[timing]
max_delay_ns = 1.0

[[timing.clock]]
name = "clk_fill"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.0375]

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.03]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.port]]
name = "ray_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "result_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8

[[timing.port]]
name = "fill_*"
modes = ["func"]
input_ns = [0, 0.56]
output_ns = [0, 0.56]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[limits]
ir_drop_pct = 1.3

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[[goal]]
figure = "bench_throughput_pct"
min = 95

# Outline: two bank rows with the sampling bar and two channels of at most 12 um
# between them, at 1.6:1 (376.272 x 235.170 um)
[[goal]]
figure = "die_area_um2"
max = 88500
