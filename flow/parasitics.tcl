set from final
source flow/load.tcl

# PARASITICS
# The kit's rules hold a single model, index 0, so every corner is extracted with it, as sign-off
# does. The SPEFs of the three corners therefore carry the same values.
set rule_models {SS 0 TT 0 FF 0}
define_process_corner -ext_model_index [dict get $rule_models $corner] $corner
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(SPEF)
