# rcu_sample limits at 1,000 ps: the locked sampling limits with the revision's func period and setup uncertainty
kind = "block"
kit = "asap7"
cells = 40000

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

[limits]
ir_drop_pct = 0.7

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Outline at RTL freeze: the core that 58% starting utilization gives (7,203 um2), plus 2%
[[goal]]
figure = "core_area_um2"
max = 7350

# Die of that core with its 1.08 um side and 2.16 um top and bottom margins (319.704 x 27.000 um)
[[goal]]
figure = "die_area_um2"
max = 8640
