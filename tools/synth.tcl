lassign $argv top out root threads kept
if {$root eq ""} { set root . }
if {$threads eq ""} { set threads 8 }
source flow/platform.tcl
file mkdir $out

set files [design_files $top $root]

# LIBRARIES
# Slow corner only. The register files' Liberty is in ns, so it must come after the cells'.
read_liberty -dont_use $dont_use_cells {*}[kit_libs SS]
read_liberty {*}$macro_libs
# The slice of the same speed grade: build/flow/acu_top_900 reads build/flow/acu_slice_900.
set slice_view [file dirname $out]/[string map {acu_top acu_slice} [file tail $out]]/views/acu_slice_SS.lib
if {$top eq "acu_top" && [file exists $slice_view]} {
    read_liberty $slice_view
}
read_lef $tech_lef {*}$cell_lefs {*}$macro_lefs

set_thread_count $threads
set_tie_cells -high $tie_high -low $tie_low

# SETTINGS
# Registers keep their names, values and polarity, so that the RTL check can pair them. Clock
# gating stays off: the RTL instantiates its gates, and those are kept as written.
set_reset_inputs rst_n
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
# Kept modules leave their borders in the netlist, where a functional patch finds its cut points.
if {$kept ne ""} {
    set_keep_hierarchy {*}$kept
}
if {$top eq "acu_top"} {
    read_rtl -top $top -blackbox acu_slice {*}$files
} else {
    read_rtl -top $top {*}$files
}

read_sdc -read_dir /opt/signoff [level_sdc $top func]

synthesize -stages $out/stages

# REPORTS
report_results > $out/synth_results.txt
report_cell_usage -flat > $out/synth_cells.txt
report_checks -path_count 5 > $out/synth_paths.txt
report_estimate > $out/synth_estimate.txt

write_netlist $out/synth.v
