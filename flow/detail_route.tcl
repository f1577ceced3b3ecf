set from groute
source flow/load.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer

# DETAILED ROUTE
detailed_route -output_drc $out/route_drc.rpt -top_routing_layer $max_signal_layer -verbose 1

# ANTENNAS
# The kit's LEF states no antenna rules, so the check has nothing to find and no diode is placed.
set antenna_faults [check_antennas -report_file $out/route_antennas.rpt]
utl::report "antenna: $antenna_faults nets over the rules"
set wiring_faults [check_routed_wires]
utl::report "wiring: $wiring_faults faults"

write_db $out/route.odb
write_def $out/route.def
write_verilog $out/route.v
