# SLICE CLOCKS ON THE ROUTED TOP
# The tree stage sets each slice's clock pin delay on the placement's estimate. On the 900 MHz top
# the routed tree of the top's own flops came out 30 to 45 ps slower than that estimate, the
# slices' flops arrived 20 to 40 ps before the top's at SS, and the flat run missed setup on the
# bank outputs and hold on the SM inputs (run top900-route-2). This stage measures the offsets on
# the extracted wires and puts the missing delay buffers in front of each slice's clock pin.
set from ports
source flow/load.tcl
source flow/slice_clock_procs.tcl
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set rules $platform_dir/rcx_patterns.rules

proc slice_offsets {} {
    set insertion [view_insertion [lindex [extra_libs SS] 0]]
    set target [top_mean]
    set offsets {}
    foreach cell [get_cells -filter "ref_name == acu_slice" *] {
        set slice [get_full_name $cell]
        dict set offsets $slice [expr {[get_property [get_pins $slice/clk_core] arrival_max_rise] + $insertion - $target}]
    }
    return $offsets
}

# OFFSETS AND DELAY BUFFERS
# Sign-off's extraction reads the top's tree 9 to 17 ps slower than this flow's, so its flat run put
# the slices about 12 ps earlier against the top's mean than this stage measures (top900-route-2).
# The slices are therefore brought to 12 ps after the top's mean here. One buffer at a slice pin
# added 18 ps on the routed top; a second round takes what the first one left.
set target_offset 12.0
set routed_step 18.0
set rounds 2
proc route_again {names} {
    global block out max_signal_layer
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![string match slice_clock_delay* [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    global_route -start_incremental
    foreach name [lsort -unique $names] {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    detailed_route -output_drc $out/clocks_drc.rpt -top_routing_layer $max_signal_layer -verbose 1
}

for {set round 1} {$round <= $rounds} {incr round} {
    extract_parasitics {*}$timing_extract_options -ext_model_file $rules
    set touched {}
    dict for {slice offset} [slice_offsets] {
        set count [expr {max(0, int(round(($target_offset - $offset) / $routed_step)))}]
        set box [[[$block findInst $slice] findITerm clk_core] getBBox]
        set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]]
        set pin [get_pins $slice/clk_core]
        for {set index 0} {$index < $count} {incr index} {
            lappend touched [get_full_name [get_nets -of_objects $pin]]
            insert_buffer -load_pins $pin -buffer_cell $slice_delay_buffer -location $location \
                -buffer_name slice_clock_delay -net_name slice_clock_delay
            lappend touched [get_full_name [get_nets -of_objects $pin]]
        }
        utl::report [format "slice clocks: round %d, %s flops %+.1f ps from the top's mean, %d buffers added" \
            $round $slice $offset $count]
    }
    if {[llength $touched] == 0} break
    route_again $touched
}
set wiring_faults [check_routed_wires]
utl::report "wiring: $wiring_faults faults"

# RESULT
extract_parasitics {*}$timing_extract_options -ext_model_file $rules
dict for {slice offset} [slice_offsets] {
    utl::report [format "slice clocks: %s flops now %+.1f ps from the top's mean" $slice $offset]
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_db $out/clocks.odb
write_def $out/clocks.def
write_verilog $out/clocks.v
extract_parasitics {*}$spef_extract_options -ext_model_file $rules
write_spef $out/clocks.spef
