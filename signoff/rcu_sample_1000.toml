include = "signoff/rcu_sample_1000.limits.toml"
name = "rcu_sample_1000"
design = "designs/rcu_sample.json"

# The ECO rounds' result; make reads each round's start with -D layout=...
[vars]
layout = "build/eco/rcu_sample/final"

[files]
synth = "build/rcu_sample/synth.v"
odb = "${layout}.odb"
gds = "${layout}.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[mode]]
name = "func"
sdc = ["constraints/rcu_sample_1000.func.sdc"]

# Shift keeps its 10 ns in both revisions
[[mode]]
name = "shift"
sdc = ["constraints/rcu_sample.shift.sdc"]

# Partition budgets: every port is registered inside, and the top gets 70% of the cycle
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 70]
output_pct = [0, 70]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at floorplan and the chains are stitched after placement"

# The bench's clock follows the revision for the power workload
[power]
workload = "test=workload +period_ns=1.0"

# The ECO rounds start from the signed-off 1,040 ps layout
[frozen]
start = "build/rcu_sample/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "logic", "clock_tree"]

# Cells added or moved over all rounds: 3% of the 30,970 cells of the 1,040 ps layout
# that sampling sign-off 9 signs off (the finish stage's count, as the ECO round's)
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 929
