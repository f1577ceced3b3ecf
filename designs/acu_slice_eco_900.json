{
  "top": "acu_slice",
  "files": [
    "build/eco/src/rtl/common/acu_pkg.sv",
    "build/eco/src/rtl/slice/*.sv",
    "build/eco/src/rtl/common/acu_alu.sv",
    "build/eco/src/rtl/common/acu_credit_return.sv",
    "build/eco/src/rtl/common/acu_clock_gate.sv",
    "build/eco/src/rtl/common/acu_pv_array.sv",
    "build/eco/src/rtl/common/acu_waiter_ram.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk_core", "period_ns": 1.111, "target_ns": 1.111}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "acu_slice_tb",
    "files": ["build/eco/src/tb/acu_tb_pkg.sv", "build/eco/src/tb/model/acu_slice_model.sv", "build/eco/src/tb/acu_bank_bfm.sv", "build/eco/src/tb/acu_slice_tb.sv"],
    "inc": ["build/eco/src/tb"],
    "plusargs": ["+test=workload", "+test=same_word", "+test=lanes", "+test=age_limit", "+test=errors", "+test=exhaust",
                 "+test=head_credit", "+test=latency", "+test=reset", "+test=reset_random +verilator+rand+reset+2 +verilator+seed+5", "+test=config",
                 "+test=random +seed=3"]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/src/tb/model/acu_slice_model.sv",
  "macros": ["fakeregfile_64x64", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/acu_slice.tcl", "sdc": ["constraints/acu_slice_900.func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
