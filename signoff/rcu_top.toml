include = "signoff/rcu_top.limits.toml"
design = "designs/rcu_top.json"

[files]
synth = "build/rcu_top/synth.v"
odb = "build/rcu_top/final.odb"
gds = "build/rcu_top/final.gds"

[[macro]]
name = "rcu_bank"
lef = "build/rcu_bank/views/rcu_bank.lef"
gds = "build/rcu_bank/final.gds"
lib = { slow = "build/rcu_bank/views/rcu_bank_ss.lib", typical = "build/rcu_bank/views/rcu_bank_tt.lib", fast = "build/rcu_bank/views/rcu_bank_ff.lib" }

[[macro]]
name = "rcu_sample"
lef = "build/rcu_sample/views/rcu_sample.lef"
gds = "build/rcu_sample/final.gds"
lib = { slow = "build/rcu_sample/views/rcu_sample_ss.lib", typical = "build/rcu_sample/views/rcu_sample_tt.lib", fast = "build/rcu_sample/views/rcu_sample_ff.lib" }

# The banks' memories, for the bench and the hardened blocks
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[mode]]
name = "func"
sdc = ["constraints/rcu_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rcu_top.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at floorplan and the chains are stitched after placement"

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "rst_fill_n"]
modes = ["func"]
reason = "outside pins, each taken by two-flop synchronizers in both clock domains"

[[crossing]]
scheme = "synchroniser"
from = ["u_fill.u_fifo.wr_gray_q", "u_fill.u_fifo.rd_gray_q"]
reason = "Gray-coded FIFO pointers, one bit changes per push or pop"

[[crossing]]
scheme = "qualified"
from = ["u_fill.u_fifo.g_entry*.data_q"]
reason = "FIFO words are read only below the synchronized write pointer, so they are stable when sampled"

[[crossing]]
scheme = "synchroniser"
from = ["u_fill.u_loader.clear_done_q"]
reason = "level that rises once after the indirection clear and stays high until core reset"
