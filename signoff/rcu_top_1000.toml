include = "signoff/rcu_top_1000.limits.toml"
name = "rcu_top_1000"
design = "designs/rcu_top.json"

# The ECO rounds' result; make reads each round's start with -D layout=...
[vars]
layout = "build/eco/rcu_top/final"

[files]
synth = "build/rcu_top/synth.v"
odb = "${layout}.odb"
gds = "${layout}.gds"

# The partitions' 1,000 ps layouts and their views
[[macro]]
name = "rcu_bank"
lef = "build/eco/views/rcu_bank.lef"
gds = "build/eco/rcu_bank/final.gds"
lib = { slow = "build/eco/views/rcu_bank_ss.lib", typical = "build/eco/views/rcu_bank_tt.lib", fast = "build/eco/views/rcu_bank_ff.lib" }

[[macro]]
name = "rcu_sample"
lef = "build/eco/views/rcu_sample.lef"
gds = "build/eco/rcu_sample/final.gds"
lib = { slow = "build/eco/views/rcu_sample_ss.lib", typical = "build/eco/views/rcu_sample_tt.lib", fast = "build/eco/views/rcu_sample_ff.lib" }

# The banks' memories, for the bench and the hardened blocks
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[mode]]
name = "func"
sdc = ["constraints/rcu_top_1000.func.sdc"]

# Shift runs at 10 ns in both revisions
[[mode]]
name = "shift"
sdc = ["constraints/rcu_top.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at floorplan and the chains are stitched after placement"

[[allow]]
what = "constant_output"
names = [
  "result_data[10]", "result_data[11]", "result_data[12]", "result_data[13]", "result_data[14]",
  "result_data[15]", "result_data[44]", "result_data[45]", "result_data[46]", "result_data[47]",
  "result_data[96]", "result_data[97]", "result_data[98]", "result_data[99]", "result_data[100]",
  "result_data[101]", "result_data[102]", "result_data[103]", "result_data[104]",
  "result_data[105]", "result_data[106]", "result_data[107]", "result_data[108]",
  "result_data[109]", "result_data[110]", "result_data[111]", "result_data[112]",
  "result_data[113]", "result_data[114]", "result_data[115]", "result_data[116]",
  "result_data[117]", "result_data[118]", "result_data[119]", "result_data[120]",
  "result_data[121]", "result_data[122]", "result_data[123]", "result_data[124]",
  "result_data[125]", "result_data[126]", "result_data[127]"
]
reason = "result packet fields that the specification fixes at zero"

[[allow]]
what = "unread_input"
names = ["ray_data[122]", "ray_data[123]", "ray_data[124]", "ray_data[125]"]
reason = "ray packet field that the specification fixes at zero, so the ray input ignores it"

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

# The bench's clock follows the revision for the power workload
[power]
workload = "test=workload +period_ns=1.0"

# The ECO rounds start from the 1,040 ps layout, once top sign-off passes on it
[frozen]
start = "build/rcu_top/close/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "logic", "clock_tree"]

# Cells added or moved over all rounds: 3% of the 40,333 cells of the 1,040 ps layout
# that top sign-off 10 judges (its placed_cells, after the closing round), rounded down
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 1209
