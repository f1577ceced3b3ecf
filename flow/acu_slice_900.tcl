# 900 MHZ GRADE
# Sourced after flow/acu_slice.tcl when GRADE is 900. The outline, pins, macros, grid and layers
# stay as released; the settings below hold the flow to more than the sign-off SDC asks.

# The same-word loop through the saturating add must keep 58.3 ps at SS for the next stepping's
# patch, and sign-off read setup 20 to 45 ps better than the routed database's own estimate at
# 800 MHz. Repair therefore works to a margin of 70 ps at every stage.
set setup_margin 70

# The top spends the bank inputs' 600 ps outside, then its port buffer, wire, hold cells and the
# derates on the slices' clock paths (about 150 ps at 800 MHz, read from the top's paths into the
# slices' bank pins). The slice's own budget of 630 ps would leave the top nothing at 1.111 ns, so
# the flow times the slice's bank inputs against 50 ps more than the SDC gives them.
set ::bank_input_flow_delay 680
proc level_constraints_loaded {} {
    set outside [at_mean_arrival clk_core]
    set_input_delay {*}$outside -max $::bank_input_flow_delay [get_ports {bank_cmd_credit bank_rsp_*}]
}
