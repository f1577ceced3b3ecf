# The write_timing_model arcs must not carry the clock port's driver, so the SDC leaves drivers out.
# Each corner is written in a session of its own: with several loaded, every view would get the
# slow corner's clock-to-output and hide hold at the top.
set ::writing_views 1
set from final
source flow/load.tcl
file mkdir $out/views

extract_parasitics {*}$timing_extract_options -ext_model_file $platform_dir/rcx_patterns.rules
write_timing_model -library_name ${level}_$corner -cell_name $level $out/views/${level}_$corner.lib

# The abstract blocks every layer that the level uses: M1 to M5 for the slice, which leaves M6
# and up to the top, and up to M9 for the top.
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out/views/$level.lef
}
