include = "signoff/rcu_bank.limits.toml"
design = "designs/rcu_bank.json"

[files]
synth = "build/rcu_bank/synth.v"
odb = "build/rcu_bank/final.odb"
gds = "build/rcu_bank/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[mode]]
name = "func"
sdc = ["constraints/rcu_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rcu_bank.shift.sdc"]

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

[[allow]]
what = "unread_input"
names = ["req_y[0]", "req_z[0]"]
reason = "the row and layer parity is the partition's own number, so the bank reads only the upper bits"
