# PORT BUFFERS ON THE ROUTED TOP
# Sign-off wants a buffer or pad at every port that switches. Repair on the global routes may
# take out the buffer behind an input port to win setup: in run top-route-9, sm1_req_valid drove
# an AND gate and an inverter. This stage puts a buffer back behind each such input, next to its
# pin, and routes the two nets again.
set from eco
source flow/load.tcl
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc clamp {value low high} { expr {min(max($value, $low), $high)} }

set touched {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set loads [$net getITerms]
    if {[llength $loads] == 0} continue
    # Buffers, inverters and the slices' own pins count as the port's buffer.
    set bare {}
    foreach iterm $loads {
        set master [[$iterm getInst] getMaster]
        if {![$master isBlock] && ![regexp {^(BUF|INV)} [$master getName]]} { lappend bare [$iterm getInst] }
    }
    if {[llength $bare] == 0} continue
    set pin [lindex [$bterm getBPins] 0]
    set box [$pin getBBox]
    set x [clamp [expr {([$box xMin] + [$box xMax]) / 2}] [$core xMin] [$core xMax]]
    set y [clamp [expr {([$box yMin] + [$box yMax]) / 2}] [$core yMin] [$core yMax]]
    set buffer [insert_buffer -net [$net getName] -buffer_cell $eco_buffer \
        -location [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]] \
        -buffer_name port_buffer -net_name port_buffer]
    set inst [$block findInst [get_full_name $buffer]]
    lappend touched [$net getName] [[[$inst findITerm Y] getNet] getName]
    utl::report "ports: [$bterm getName] drove [llength $bare] cells without a buffer ([join [lmap i $bare { [$i getMaster] getName }] {, }]); [$inst getName] added"
}
utl::report "ports: [expr {[llength $touched] / 2}] inputs given a buffer"

# ROUTING
# Only the nets of the new buffers are taken up and routed again.
if {[llength $touched] > 0} {
    detailed_placement
    global_route -start_incremental
    foreach name $touched {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    detailed_route -output_drc $out/ports_drc.rpt -top_routing_layer $max_signal_layer -verbose 1
}
set wiring_faults [check_routed_wires]
utl::report "wiring: $wiring_faults faults"

extract_parasitics {*}$timing_extract_options -ext_model_file $platform_dir/rcx_patterns.rules
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_db $out/ports.odb
write_def $out/ports.def
# The netlist and wires for the flat run that flow/flat_hold.tcl starts from
write_verilog $out/ports.v
extract_parasitics {*}$spef_extract_options -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/ports.spef
