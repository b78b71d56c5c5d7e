include = "signoff/rcu_sample.limits.toml"
design = "designs/rcu_sample.json"

[files]
synth = "build/rcu_sample/synth.v"
odb = "build/rcu_sample/final.odb"
gds = "build/rcu_sample/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[mode]]
name = "func"
sdc = ["constraints/rcu_sample.func.sdc"]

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
