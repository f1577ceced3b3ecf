kind = "block"
kit = "asap7"
cells = 32000                      # twice the specification's estimate of 16,000 for the top's own logic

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

# The specification's port delays in picoseconds, as at 800 MHz: they are spent outside the
# block, in the SMs, the banks and the wires, and do not shrink with this block's clock.
[[timing.port]]
name = "sm*"                       # SM request and response ports
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.50]

[[timing.port]]
name = "bank*"                     # bank command and response ports
modes = ["func"]
input_ns = [0.0, 0.60]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = "*"                         # every port while shifting
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[limits]
ir_drop_pct = 1.5                  # top share of the 2% static drop (each slice 0.5%)

[routing]
top_layer = "M7"
top_supply_layer = "M9"            # M8 and M9 carry power only

[[goal]]
figure = "bench_atomics_per_cycle"  # cluster throughput (8 per cycle is 7.2 G atomics/s at 900 MHz)
min = 7.9
