# rcu_bank limits at 1,000 ps: the locked bank limits with the func period and setup uncertainty of the revision
kind = "block"
kit = "asap7"
cells = 38000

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

[power]
macro_mw.fakeram_256x128 = 1.6
macro_mw.fakeram_256x64 = 0.9

# Outline at RTL freeze: the core that 52% starting utilization gives (13,882 um2), plus 2%
[[goal]]
figure = "core_area_um2"
max = 14160

# Die of that core with its 1.08 um side and 2.16 um top and bottom margins (159.840 x 92.340 um)
[[goal]]
figure = "die_area_um2"
max = 14760
