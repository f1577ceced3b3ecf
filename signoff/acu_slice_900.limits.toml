kind = "block"
kit = "asap7"
cells = 46000                      # twice the specification's estimate of 23,000 at 64 entries

[[corner]]
name = "SS"                        # 0.63 V and 100 C, setup and hold
role = "slow"
[[corner]]
name = "TT"                        # power, drop and clock slew
role = "typical"
[[corner]]
name = "FF"                        # 0.77 V and 0 C, hold
role = "fast"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.111                  # 900 MHz speed grade
uncertainty_ns = [0.010, 0.038]    # hold, setup, as at 800 MHz

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0                   # 100 MHz shift clock on the clk_core port
uncertainty_ns = [0.010, 0.038]

[limits]
ir_drop_pct = 0.5                  # slice share of the 2% static drop (top 1.5%)

[routing]
top_layer = "M5"                   # M6 and M7 over the slice belong to the top
top_supply_layer = "M5"

[power]
macro_mw.fakeregfile_64x64 = 1.69  # 1.5 mW at 800 MHz, scaled with the clock
macro_mw.fakeregfile_128x64 = 2.25 # 2.0 mW at 800 MHz, scaled with the clock

[[goal]]
figure = "bench_request_latency_cycles"   # slice port request to bank command, no contention
max = 6

[[goal]]
figure = "bench_response_latency_cycles"  # bank response to first waiter's response, no contention
max = 5

[[goal]]
figure = "bench_accepts_per_cycle"        # sustained accept rate, back-to-back same-word requests included
min = 0.99

[[goal]]
figure = "die_area_um2"                   # the 800 MHz grade's outline: 182.25 x 60.75 um
max = 11072
