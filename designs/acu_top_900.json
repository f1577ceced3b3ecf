{
  "top": "acu_top",
  "files": [
    "rtl/common/acu_pkg.sv",
    "rtl/top/*.sv",
    "rtl/slice/*.sv",
    "rtl/common/acu_alu.sv",
    "rtl/common/acu_credit_return.sv",
    "rtl/common/acu_clock_gate.sv",
    "rtl/common/acu_pv_array.sv",
    "rtl/common/acu_waiter_ram.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk_core", "period_ns": 1.111, "target_ns": 1.111}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "acu_top_tb",
    "files": ["tb/acu_tb_pkg.sv", "tb/model/acu_slice_model.sv", "tb/model/acu_top_model.sv", "tb/acu_bank_bfm.sv",
              "tb/acu_top_tb.sv"],
    "inc": [],
    "plusargs": ["+test=workload", "+test=uniform", "+test=hot_slice", "+test=shared", "+test=config", "+test=reset",
                 "+test=reset_random +verilator+rand+reset+2 +verilator+seed+5", "+test=errors", "+test=backpressure +seed=4",
                 "+test=records", "+test=shared_collide"]
  },
  "spec": "doc/interface.rst",
  "model": "tb/model/acu_top_model.sv",
  "macros": ["acu_slice", "fakeregfile_64x64", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/acu_top.tcl", "sdc": ["constraints/acu_top_900.func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
