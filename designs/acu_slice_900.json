{
  "top": "acu_slice",
  "files": [
    "rtl/common/acu_pkg.sv",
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
    "top": "acu_slice_tb",
    "files": ["tb/acu_tb_pkg.sv", "tb/model/acu_slice_model.sv", "tb/acu_bank_bfm.sv", "tb/acu_slice_tb.sv"],
    "inc": [],
    "plusargs": ["+test=workload", "+test=same_word", "+test=lanes", "+test=age_limit", "+test=errors", "+test=exhaust",
                 "+test=head_credit", "+test=latency", "+test=reset", "+test=reset_random +verilator+rand+reset+2 +verilator+seed+5", "+test=config",
                 "+test=random +seed=3"]
  },
  "spec": "doc/interface.rst",
  "model": "tb/model/acu_slice_model.sv",
  "macros": ["fakeregfile_64x64", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/acu_slice.tcl", "sdc": ["constraints/acu_slice_900.func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
