include = "signoff/acu_top_900.limits.toml"
design = "designs/acu_top_eco_900.json"
# The constraint audit of this top, one timer session a mode at SS, ran past the 60 minutes that
# sign-off gives it by default (a patience of 3) in a whole run beside another top's run
# (grade900-signoff-2), so every time-out is doubled.
patience = 6

[[mode]]
name = "func"
sdc = ["constraints/acu_top_900.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/acu_top.shift.sdc"]

# The chain ends sit on the short edges beside rst_n and take the SM ports' budgets.
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.50]

[[macro]]
name = "acu_slice"
lef = "build/flow/acu_slice_eco_900/views/acu_slice.lef"
gds = "build/flow/acu_slice_eco_900/final.gds"
report = "build/signoff/acu_slice_eco_900_full/report.json"
lib = { slow = "build/flow/acu_slice_eco_900/views/acu_slice_SS.lib", typical = "build/flow/acu_slice_eco_900/views/acu_slice_TT.lib", fast = "build/flow/acu_slice_eco_900/views/acu_slice_FF.lib" }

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
reason = "the top's own chains are stitched after its first global placement, and the slices' chains come with their layout"

# Written by scripts/bumps.py. Bumps at a 50 um pitch land on the 4 um M9 straps: VDD at
# x = 38.58 + 50k um, VSS at x = 13.58 + 50k um, in rows at y = 35.5, 97.6, 159.7 um, over the
# centre lines of the slice rows and the spine. Each bump's 16 um pad is four points along
# its strap.
[power]
sources.VDD = [
    ["M9", 38.58, 29.5], ["M9", 38.58, 33.5], ["M9", 38.58, 37.5], ["M9", 38.58, 41.5], ["M9", 38.58, 91.6], ["M9", 38.58, 95.6],
    ["M9", 38.58, 99.6], ["M9", 38.58, 103.6], ["M9", 38.58, 153.7], ["M9", 38.58, 157.7], ["M9", 38.58, 161.7], ["M9", 38.58, 165.7],
    ["M9", 88.58, 29.5], ["M9", 88.58, 33.5], ["M9", 88.58, 37.5], ["M9", 88.58, 41.5], ["M9", 88.58, 91.6], ["M9", 88.58, 95.6],
    ["M9", 88.58, 99.6], ["M9", 88.58, 103.6], ["M9", 88.58, 153.7], ["M9", 88.58, 157.7], ["M9", 88.58, 161.7], ["M9", 88.58, 165.7],
    ["M9", 138.58, 29.5], ["M9", 138.58, 33.5], ["M9", 138.58, 37.5], ["M9", 138.58, 41.5], ["M9", 138.58, 91.6], ["M9", 138.58, 95.6],
    ["M9", 138.58, 99.6], ["M9", 138.58, 103.6], ["M9", 138.58, 153.7], ["M9", 138.58, 157.7], ["M9", 138.58, 161.7], ["M9", 138.58, 165.7],
    ["M9", 188.58, 29.5], ["M9", 188.58, 33.5], ["M9", 188.58, 37.5], ["M9", 188.58, 41.5], ["M9", 188.58, 91.6], ["M9", 188.58, 95.6],
    ["M9", 188.58, 99.6], ["M9", 188.58, 103.6], ["M9", 188.58, 153.7], ["M9", 188.58, 157.7], ["M9", 188.58, 161.7], ["M9", 188.58, 165.7],
    ["M9", 238.58, 29.5], ["M9", 238.58, 33.5], ["M9", 238.58, 37.5], ["M9", 238.58, 41.5], ["M9", 238.58, 91.6], ["M9", 238.58, 95.6],
    ["M9", 238.58, 99.6], ["M9", 238.58, 103.6], ["M9", 238.58, 153.7], ["M9", 238.58, 157.7], ["M9", 238.58, 161.7], ["M9", 238.58, 165.7],
    ["M9", 288.58, 29.5], ["M9", 288.58, 33.5], ["M9", 288.58, 37.5], ["M9", 288.58, 41.5], ["M9", 288.58, 91.6], ["M9", 288.58, 95.6],
    ["M9", 288.58, 99.6], ["M9", 288.58, 103.6], ["M9", 288.58, 153.7], ["M9", 288.58, 157.7], ["M9", 288.58, 161.7], ["M9", 288.58, 165.7],
    ["M9", 338.58, 29.5], ["M9", 338.58, 33.5], ["M9", 338.58, 37.5], ["M9", 338.58, 41.5], ["M9", 338.58, 91.6], ["M9", 338.58, 95.6],
    ["M9", 338.58, 99.6], ["M9", 338.58, 103.6], ["M9", 338.58, 153.7], ["M9", 338.58, 157.7], ["M9", 338.58, 161.7], ["M9", 338.58, 165.7],
    ["M9", 388.58, 29.5], ["M9", 388.58, 33.5], ["M9", 388.58, 37.5], ["M9", 388.58, 41.5], ["M9", 388.58, 91.6], ["M9", 388.58, 95.6],
    ["M9", 388.58, 99.6], ["M9", 388.58, 103.6], ["M9", 388.58, 153.7], ["M9", 388.58, 157.7], ["M9", 388.58, 161.7], ["M9", 388.58, 165.7],
    ["M9", 438.58, 29.5], ["M9", 438.58, 33.5], ["M9", 438.58, 37.5], ["M9", 438.58, 41.5], ["M9", 438.58, 91.6], ["M9", 438.58, 95.6],
    ["M9", 438.58, 99.6], ["M9", 438.58, 103.6], ["M9", 438.58, 153.7], ["M9", 438.58, 157.7], ["M9", 438.58, 161.7], ["M9", 438.58, 165.7],
    ["M9", 488.58, 29.5], ["M9", 488.58, 33.5], ["M9", 488.58, 37.5], ["M9", 488.58, 41.5], ["M9", 488.58, 91.6], ["M9", 488.58, 95.6],
    ["M9", 488.58, 99.6], ["M9", 488.58, 103.6], ["M9", 488.58, 153.7], ["M9", 488.58, 157.7], ["M9", 488.58, 161.7], ["M9", 488.58, 165.7],
    ["M9", 538.58, 29.5], ["M9", 538.58, 33.5], ["M9", 538.58, 37.5], ["M9", 538.58, 41.5], ["M9", 538.58, 91.6], ["M9", 538.58, 95.6],
    ["M9", 538.58, 99.6], ["M9", 538.58, 103.6], ["M9", 538.58, 153.7], ["M9", 538.58, 157.7], ["M9", 538.58, 161.7], ["M9", 538.58, 165.7],
    ["M9", 588.58, 29.5], ["M9", 588.58, 33.5], ["M9", 588.58, 37.5], ["M9", 588.58, 41.5], ["M9", 588.58, 91.6], ["M9", 588.58, 95.6],
    ["M9", 588.58, 99.6], ["M9", 588.58, 103.6], ["M9", 588.58, 153.7], ["M9", 588.58, 157.7], ["M9", 588.58, 161.7], ["M9", 588.58, 165.7],
    ["M9", 638.58, 29.5], ["M9", 638.58, 33.5], ["M9", 638.58, 37.5], ["M9", 638.58, 41.5], ["M9", 638.58, 91.6], ["M9", 638.58, 95.6],
    ["M9", 638.58, 99.6], ["M9", 638.58, 103.6], ["M9", 638.58, 153.7], ["M9", 638.58, 157.7], ["M9", 638.58, 161.7], ["M9", 638.58, 165.7],
    ["M9", 688.58, 29.5], ["M9", 688.58, 33.5], ["M9", 688.58, 37.5], ["M9", 688.58, 41.5], ["M9", 688.58, 91.6], ["M9", 688.58, 95.6],
    ["M9", 688.58, 99.6], ["M9", 688.58, 103.6], ["M9", 688.58, 153.7], ["M9", 688.58, 157.7], ["M9", 688.58, 161.7], ["M9", 688.58, 165.7],
    ["M9", 738.58, 29.5], ["M9", 738.58, 33.5], ["M9", 738.58, 37.5], ["M9", 738.58, 41.5], ["M9", 738.58, 91.6], ["M9", 738.58, 95.6],
    ["M9", 738.58, 99.6], ["M9", 738.58, 103.6], ["M9", 738.58, 153.7], ["M9", 738.58, 157.7], ["M9", 738.58, 161.7], ["M9", 738.58, 165.7],
]
sources.VSS = [
    ["M9", 13.58, 29.5], ["M9", 13.58, 33.5], ["M9", 13.58, 37.5], ["M9", 13.58, 41.5], ["M9", 13.58, 91.6], ["M9", 13.58, 95.6],
    ["M9", 13.58, 99.6], ["M9", 13.58, 103.6], ["M9", 13.58, 153.7], ["M9", 13.58, 157.7], ["M9", 13.58, 161.7], ["M9", 13.58, 165.7],
    ["M9", 63.58, 29.5], ["M9", 63.58, 33.5], ["M9", 63.58, 37.5], ["M9", 63.58, 41.5], ["M9", 63.58, 91.6], ["M9", 63.58, 95.6],
    ["M9", 63.58, 99.6], ["M9", 63.58, 103.6], ["M9", 63.58, 153.7], ["M9", 63.58, 157.7], ["M9", 63.58, 161.7], ["M9", 63.58, 165.7],
    ["M9", 113.58, 29.5], ["M9", 113.58, 33.5], ["M9", 113.58, 37.5], ["M9", 113.58, 41.5], ["M9", 113.58, 91.6], ["M9", 113.58, 95.6],
    ["M9", 113.58, 99.6], ["M9", 113.58, 103.6], ["M9", 113.58, 153.7], ["M9", 113.58, 157.7], ["M9", 113.58, 161.7], ["M9", 113.58, 165.7],
    ["M9", 163.58, 29.5], ["M9", 163.58, 33.5], ["M9", 163.58, 37.5], ["M9", 163.58, 41.5], ["M9", 163.58, 91.6], ["M9", 163.58, 95.6],
    ["M9", 163.58, 99.6], ["M9", 163.58, 103.6], ["M9", 163.58, 153.7], ["M9", 163.58, 157.7], ["M9", 163.58, 161.7], ["M9", 163.58, 165.7],
    ["M9", 213.58, 29.5], ["M9", 213.58, 33.5], ["M9", 213.58, 37.5], ["M9", 213.58, 41.5], ["M9", 213.58, 91.6], ["M9", 213.58, 95.6],
    ["M9", 213.58, 99.6], ["M9", 213.58, 103.6], ["M9", 213.58, 153.7], ["M9", 213.58, 157.7], ["M9", 213.58, 161.7], ["M9", 213.58, 165.7],
    ["M9", 263.58, 29.5], ["M9", 263.58, 33.5], ["M9", 263.58, 37.5], ["M9", 263.58, 41.5], ["M9", 263.58, 91.6], ["M9", 263.58, 95.6],
    ["M9", 263.58, 99.6], ["M9", 263.58, 103.6], ["M9", 263.58, 153.7], ["M9", 263.58, 157.7], ["M9", 263.58, 161.7], ["M9", 263.58, 165.7],
    ["M9", 313.58, 29.5], ["M9", 313.58, 33.5], ["M9", 313.58, 37.5], ["M9", 313.58, 41.5], ["M9", 313.58, 91.6], ["M9", 313.58, 95.6],
    ["M9", 313.58, 99.6], ["M9", 313.58, 103.6], ["M9", 313.58, 153.7], ["M9", 313.58, 157.7], ["M9", 313.58, 161.7], ["M9", 313.58, 165.7],
    ["M9", 363.58, 29.5], ["M9", 363.58, 33.5], ["M9", 363.58, 37.5], ["M9", 363.58, 41.5], ["M9", 363.58, 91.6], ["M9", 363.58, 95.6],
    ["M9", 363.58, 99.6], ["M9", 363.58, 103.6], ["M9", 363.58, 153.7], ["M9", 363.58, 157.7], ["M9", 363.58, 161.7], ["M9", 363.58, 165.7],
    ["M9", 413.58, 29.5], ["M9", 413.58, 33.5], ["M9", 413.58, 37.5], ["M9", 413.58, 41.5], ["M9", 413.58, 91.6], ["M9", 413.58, 95.6],
    ["M9", 413.58, 99.6], ["M9", 413.58, 103.6], ["M9", 413.58, 153.7], ["M9", 413.58, 157.7], ["M9", 413.58, 161.7], ["M9", 413.58, 165.7],
    ["M9", 463.58, 29.5], ["M9", 463.58, 33.5], ["M9", 463.58, 37.5], ["M9", 463.58, 41.5], ["M9", 463.58, 91.6], ["M9", 463.58, 95.6],
    ["M9", 463.58, 99.6], ["M9", 463.58, 103.6], ["M9", 463.58, 153.7], ["M9", 463.58, 157.7], ["M9", 463.58, 161.7], ["M9", 463.58, 165.7],
    ["M9", 513.58, 29.5], ["M9", 513.58, 33.5], ["M9", 513.58, 37.5], ["M9", 513.58, 41.5], ["M9", 513.58, 91.6], ["M9", 513.58, 95.6],
    ["M9", 513.58, 99.6], ["M9", 513.58, 103.6], ["M9", 513.58, 153.7], ["M9", 513.58, 157.7], ["M9", 513.58, 161.7], ["M9", 513.58, 165.7],
    ["M9", 563.58, 29.5], ["M9", 563.58, 33.5], ["M9", 563.58, 37.5], ["M9", 563.58, 41.5], ["M9", 563.58, 91.6], ["M9", 563.58, 95.6],
    ["M9", 563.58, 99.6], ["M9", 563.58, 103.6], ["M9", 563.58, 153.7], ["M9", 563.58, 157.7], ["M9", 563.58, 161.7], ["M9", 563.58, 165.7],
    ["M9", 613.58, 29.5], ["M9", 613.58, 33.5], ["M9", 613.58, 37.5], ["M9", 613.58, 41.5], ["M9", 613.58, 91.6], ["M9", 613.58, 95.6],
    ["M9", 613.58, 99.6], ["M9", 613.58, 103.6], ["M9", 613.58, 153.7], ["M9", 613.58, 157.7], ["M9", 613.58, 161.7], ["M9", 613.58, 165.7],
    ["M9", 663.58, 29.5], ["M9", 663.58, 33.5], ["M9", 663.58, 37.5], ["M9", 663.58, 41.5], ["M9", 663.58, 91.6], ["M9", 663.58, 95.6],
    ["M9", 663.58, 99.6], ["M9", 663.58, 103.6], ["M9", 663.58, 153.7], ["M9", 663.58, 157.7], ["M9", 663.58, 161.7], ["M9", 663.58, 165.7],
    ["M9", 713.58, 29.5], ["M9", 713.58, 33.5], ["M9", 713.58, 37.5], ["M9", 713.58, 41.5], ["M9", 713.58, 91.6], ["M9", 713.58, 95.6],
    ["M9", 713.58, 99.6], ["M9", 713.58, 103.6], ["M9", 713.58, 153.7], ["M9", 713.58, 157.7], ["M9", 713.58, 161.7], ["M9", 713.58, 165.7],
]

# The shared-word collision run. The design's list of twelve is full.
[[extra_bench]]
top = "acu_top_tb"
files = ["build/eco/src/tb/acu_tb_pkg.sv", "build/eco/src/tb/model/acu_slice_model.sv", "build/eco/src/tb/model/acu_top_model.sv",
         "build/eco/src/tb/acu_bank_bfm.sv", "build/eco/src/tb/acu_top_tb.sv"]
inc = ["build/eco/src/tb"]
plusargs = ["+test=shared_collide"]

[files]
synth = "build/flow/acu_top_900/synth.v"
def = "build/flow/acu_top_eco_900/final.def"
gds = "build/flow/acu_top_eco_900/final.gds"

# The revision changes only the slices' layout: its DEF is a byte copy of the base top's, which
# the check refuses as a start of its own, so placement, pins and grid are held by the copy
# (checked by cmp in make) and the netlist and tree are compared here.
[frozen]
start = "build/flow/acu_top_900/final.v"
keep = ["netlist", "clock_tree"]
