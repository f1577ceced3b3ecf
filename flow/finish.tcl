# The stage reads the routed ECO, or the stage that the Makefile names after it.
set from [expr {[info exists ::env(FROM)] && $::env(FROM) ne "" ? $::env(FROM) : "eco"}]
source flow/load.tcl

# FILLERS
# Every gap in the rows is filled, decaps first, so that the wells and rails run unbroken.
filler_placement $filler_cells
global_connect
check_placement

write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v
write_verilog -include_pwr_gnd $out/final.pg.v

# PARASITICS AND CONSTRAINTS
# The kit has one set of extraction rules, so one SPEF serves every corner.
extract_parasitics {*}$spef_extract_options -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/final.spef
write_sdc $out/final.sdc
