set from cts
source flow/load.tcl
set_wire_rc -clock -layer M5
source flow/hold_repair.tcl

# LAYERS
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer $routing_adjustment
if {[info procs level_routing_adjustments] ne ""} { level_routing_adjustments }

# GLOBAL ROUTE
# Overflow is accepted here so that the congestion map can be read, and fails the stage below.
global_route -congestion_report_file $out/congestion.rpt -allow_congestion -verbose

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
# A level may time hold repair on the placement's wire model (hold_estimate placement), where the
# global routes' estimate of its clock tree parts too far from the routed tree.
if {[info exists hold_estimate]} { estimate_parasitics -$hold_estimate }
with_hold_cells {repair_timing -hold -hold_margin $hold_margin {*}$hold_options}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/congestion_repair_timing.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
write_db $out/groute.odb
write_def $out/groute.def
write_verilog $out/groute.v
