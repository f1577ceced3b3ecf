# CONSTRAINTS AFTER THE TREE
# Port budgets now count from the registers' mean arrival.
set ::clock_tree_built 1
read_sdc [level_sdc $level func]
if {[info procs level_constraints_loaded] ne ""} { level_constraints_loaded }

# REPAIR
source flow/hold_repair.tcl
estimate_parasitics -placement
report_clock_skew -digits 1
repair_design
repair_timing -setup -setup_margin $setup_margin
with_hold_cells {repair_timing -hold -hold_margin $hold_margin {*}$hold_options}

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_clock_skew -digits 1
write_db $out/cts.odb
write_def $out/cts.def
write_verilog $out/cts.v
