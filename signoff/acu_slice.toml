include = "signoff/acu_slice.limits.toml"
design = "designs/acu_slice.json"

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

# Bit 9 enables the saturating add of the next stepping and is not read by this one
# (interface specification, Configuration).
[[allow]]
what = "unread_input"
names = ["cfg_comb_en[9]"]
reason = "the saturating-add enable of the next stepping reaches every slice and is not read by this stepping"

# The error-response runs. The design's list of twelve is full.
[[extra_bench]]
top = "acu_slice_tb"
files = ["tb/acu_tb_pkg.sv", "tb/model/acu_slice_model.sv", "tb/acu_bank_bfm.sv", "tb/acu_slice_tb.sv"]
plusargs = ["+test=error_rate", "+test=error_wait", "+test=error_backlog"]

[files]
synth = "build/flow/acu_slice/synth.v"
def = "build/flow/acu_slice/final.def"
gds = "build/flow/acu_slice/final.gds"

# The sign-off's bench sees the ports alone, so the slice's surviving mutant is caught by
# the waiter macro read check beside it.
[[fault]]
name = "macro_read_survivor"
patch = "tests/cases/macro_read_survivor.patch"
command = "make --no-print-directory check-macro-reads CHECK_THREADS=3"
says = "macro_reads: FAIL"
