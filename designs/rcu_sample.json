{
  "top": "rcu_sample",
  "files": [
    "rtl/rcu_sample.v",
    "rtl/rcu_sample_gather.v",
    "rtl/rcu_sample_interp.v",
    "rtl/rcu_sample_normal.v",
    "rtl/rcu_sample_refine.v",
    "rtl/rcu_sample_lerp.v",
    "rtl/rcu_sample_divide.v",
    "rtl/rcu_sample_isqrt.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.04,
      "target_ns": 1.04
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rcu_tb",
    "files": [
      "rtl/rcu_top.v",
      "rtl/rcu_address.v",
      "rtl/rcu_arbiter.v",
      "rtl/rcu_bank.v",
      "rtl/rcu_fill_path.v",
      "rtl/rcu_ray_input.v",
      "rtl/rcu_ray_table.v",
      "rtl/rcu_request.v",
      "rtl/rcu_reset.v",
      "rtl/rcu_result_queue.v",
      "rtl/rcu_step.v",
      "rtl/rcu_outside.v",
      "rtl/rcu_clock_gate.v",
      "rtl/rcu_sram_256x128.v",
      "rtl/rcu_sram_256x64.v",
      "rtl/rcu_fill_fifo.v",
      "rtl/rcu_loader.v",
      "rtl/rcu_sync.v",
      "rtl/rcu_onehot_mux.v",
      "rtl/rcu_ray_entry.v",
      "rtl/rcu_cell_split.v",
      "tb/rcu_tb.v"
    ],
    "inc": [],
    "instance": "dut.u_sample",
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=config",
      "+test=fill_traffic",
      "+test=reset_core",
      "+test=reset_fill",
      "+test=reset_both",
      "+test=straddle",
      "+test=faces",
      "+test=reset_sweep",
      "+test=fill_traffic +period_ns=2.6",
      "+test=geometry"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rcu_model.py",
  "macros": [
    {
      "name": "fakeram_256x64",
      "model": "tb/models/fakeram_256x64.v"
    },
    {
      "name": "fakeram_256x128",
      "model": "tb/models/fakeram_256x128.v"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config_rcu_sample.tcl",
    "sdc": [
      "constraints/rcu_sample.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": [
      "doc/specification.rst",
      "doc/interface.rst"
    ]
  }
}
