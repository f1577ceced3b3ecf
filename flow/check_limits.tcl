# The level's slew and capacitance margin (flow/limits.tcl) on a routed stage's extracted wires (FROM).
# Shift mode drives scan_en, so its case analysis is lifted and its tree is judged too.
set from $::env(FROM)
source flow/load.tcl
source flow/limits.tcl
unset_case_analysis [get_ports scan_en]
extract_parasitics {*}$timing_extract_options -ext_model_file $platform_dir/rcx_patterns.rules
check_limits
