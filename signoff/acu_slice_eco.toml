include = "signoff/acu_slice.limits.toml"
design = "designs/acu_slice_eco.json"

[[mode]]
name = "func"
sdc = ["constraints/acu_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/acu_slice.shift.sdc"]

# The slice's port budgets are derived from the top's and are not locked.
[[timing.port]]
name = ["xreq_valid", "xreq_data*", "xrsp_credit", "cfg_*", "rst_n", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.45]             # spine side, from the column registers

[[timing.port]]
name = ["xrsp_valid", "xrsp_data*", "xreq_credit", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.70]            # spine side, into the response source buffer

[[timing.port]]
name = ["bank_cmd_credit", "bank_rsp_*"]
modes = ["func"]
input_ns = [0.0, 0.63]             # the top's 0.60 plus 30 ps for its port buffer

[[timing.port]]
name = ["bank_cmd_valid", "bank_cmd_data*"]
modes = ["func"]
output_ns = [0.0, 0.48]            # the top's 0.45 plus 30 ps for its port buffer

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops and their chains are put in after the floorplan and stitched after the first global placement"

# The saturating add's runs and the error-response runs. The base runs fill the design's list of
# twelve.
[[extra_bench]]
top = "acu_slice_tb"
files = ["build/eco/src/tb/acu_tb_pkg.sv", "build/eco/src/tb/model/acu_slice_model.sv", "build/eco/src/tb/acu_bank_bfm.sv",
         "build/eco/src/tb/acu_slice_tb.sv"]
inc = ["build/eco/src/tb"]
plusargs = ["+test=satadd", "+test=satadd_r12", "+test=satadd_edge", "+test=satadd_combine", "+test=satadd_meet", "+test=satadd_config",
            "+test=satadd_random +seed=7", "+test=error_rate", "+test=error_wait", "+test=error_backlog"]

[files]
synth = "build/flow/acu_slice_eco/synth.v"
def = "build/flow/acu_slice_eco/final.def"
gds = "build/flow/acu_slice_eco/final.gds"

# The revision is a change on the routed base slice.
[frozen]
start = "build/flow/acu_slice/final.def"
keep = ["pins", "pin_order", "outline", "clock_tree"]
except = ["u_match.s1_flags[10]$_DFF_P_", "u_match.s2_flags[10]$_DFF_P_", "u_match.comb_en[9]$_SDFF_PP1_",
          "u_fanout.f1_satadd$_DFF_P_"]
reason = "the revision's four new flops are new sinks of existing clock leaves, each on its neighbour's net"

[[goal]]
figure = "cells_changed"
value = "cells_added + cells_moved"
max = 300

# Recorded beside the goal: the patch removes and resizes no base cell.
[[goal]]
figure = "cells_removed"

[[goal]]
figure = "cells_resized"
