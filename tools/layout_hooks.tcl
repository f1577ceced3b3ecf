# FLOORPLAN
# The core is given in whole rows and sites, and the die lies exactly -core_space outside it.
proc core_size_options {rows sites} { list -rows $rows -sites $sites }

# PLACEMENT
# buffer_ports and repair_design leave the nets of ports under case analysis alone (scan_en in func
# mode) unless repair_design is given -case_ports.
set port_repair_options {-case_ports}

# CLOCK TREE
proc tree_limit_options {skew slew} { list -max_skew $skew -max_slew $slew }

# HOLD REPAIR
# At the top, ends that already meet the hold margin get no buffers (run top-route-10).
set hold_options [expr {$::env(LEVEL) eq "acu_top" ? {-hold_missed_only} : {}}]

# ROUTING
proc route_first_options {nets} { list -first_nets $nets }

proc check_routed_wires {} { check_wiring }

# REPAIR ON EXTRACTED WIRES
proc repair_on_extracted_wires {setup_margin hold_margin rules top_layer} {
    set hold_args [expr {[llength $::hold_options] ? [list -hold_args $::hold_options] : {}}]
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin {*}$hold_args \
        -extract_args [list -ext_model_file $rules] -route_args [list -top_routing_layer $top_layer]
}

# EXTRACTION
# The timer is given the extracted wires only with -for_timing. A short or open that the router
# left is reported and does not stop the stage or the hand-off.
set timing_extract_options {-for_timing -allow_connection_faults}
set spef_extract_options {-allow_connection_faults}
