# SCAN_CLK
# The cluster's clock controller brings the tester's shift clock in on clk_core.
create_clock -name scan_clk -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 38 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# Shift mode: scan_en is left free, so that its paths to the scan flops and to the clock gates'
# test enables are timed like any other input. Every flop's D and SI paths are then timed at the
# shift clock, and so are the clock gates' enables.

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register files have a typical view only, so they get 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# DRIVERS AND LOADS
if {![info exists ::writing_views]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# EVERY PORT
set inputs [get_ports -filter "direction == input" {sm* bank* rst_n scan_in* scan_en}]
set outputs [all_outputs]
set_input_delay {*}$outside -max 4000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 4000 $outputs
set_output_delay {*}$outside -min 0 $outputs
