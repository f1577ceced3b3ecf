set from detail
source flow/load.tcl
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($micron)}]
set spine_y [expr {[$die yMax] / double($micron) / 2.0}]

# TRUNK
# Buffers along the spine's centre line carry the clock from the west edge to the middle of the
# strip. Each insert_buffer goes between the last trunk buffer and the sinks, which stay on the net
# that the next one is given.
set sink_net [[[$block findBTerm clk_core] getNet] getName]
set trunk_buffers {}
for {set x $trunk_first_stop} {$x <= $die_width / 2.0 + 1.0} {set x [expr {$x + $trunk_pitch}]} {
    set stop [expr {min($x, $die_width / 2.0)}]
    set buffer [insert_buffer -net $sink_net -buffer_cell $trunk_buffer \
        -location [list $stop $spine_y] -buffer_name clock_trunk -net_name clock_trunk]
    set inst [$block findInst [get_full_name $buffer]]
    lappend trunk_buffers $inst
    set sink_net [[[$inst findITerm Y] getNet] getName]
}
detailed_placement
set trunk_nets {}
foreach inst $trunk_buffers {
    $inst setPlacementStatus FIRM
    lappend trunk_nets [[[$inst findITerm A] getNet] getName]
}
utl::report "clock: trunk of [llength $trunk_buffers] buffers on [join $trunk_nets {, }], sinks on $sink_net"

# The trunk runs on double width and spacing, to keep its delay low and its neighbours off it.
create_ndr -name clock_trunk -width *2 -spacing *2
foreach name $trunk_nets { assign_ndr -ndr clock_trunk -net $name }

# TREE
# The trunk is kept as it stands, and one balanced tree is built below it. The slices' clock pins
# are sinks with the insertion delay of their timing views, so the top's flops come out that much
# later than the slice pins. A tree built only below the trunk's end and each clock gate left the
# gated registers 390 ps after the others.
foreach inst $trunk_buffers { set_dont_touch [get_cells [$inst getName]] }
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    {*}[tree_limit_options $clock_max_skew $clock_max_slew]

# SLICE CLOCK PINS
# The tree builder clocked the slices' flops 10 to 45 ps before the top's (run top-route-5, flat
# skew at SS), so the two levels counted their port budgets from different means and the flat
# design missed hold at FF. Buffers in front of each slice's clock pin bring its flops to the mean
# of the top's. A slice's flops are taken at its pin's arrival plus the max_clock_tree_path of its
# slow view, which matched the flat figures of that run within 2 ps.
set ::clock_tree_built 1
read_sdc [level_sdc $level func]
if {[info procs level_constraints_loaded] ne ""} { level_constraints_loaded }
estimate_parasitics -placement

source flow/slice_clock_procs.tcl
set insertion [view_insertion [lindex [extra_libs SS] 0]]
set target [top_mean]
foreach cell [get_cells -filter "ref_name == acu_slice" *] {
    set slice [get_full_name $cell]
    set pin [get_pins $slice/clk_core]
    set box [[[$block findInst $slice] findITerm clk_core] getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]]
    set before [expr {[get_property $pin arrival_max_rise] + $insertion - $target}]
    set added 0
    while {$added < $slice_delay_limit} {
        set offset [expr {[get_property $pin arrival_max_rise] + $insertion - $target}]
        if {$offset > -$slice_delay_step / 2.0} break
        insert_buffer -load_pins $pin -buffer_cell $slice_delay_buffer -location $location \
            -buffer_name slice_clock_delay -net_name slice_clock_delay
        estimate_parasitics -placement
        incr added
    }
    set after [expr {[get_property $pin arrival_max_rise] + $insertion - $target}]
    utl::report [format "clock: %s flops %+.1f ps from the top's mean, %d buffers, now %+.1f ps" \
        $slice $before $added $after]
}

source flow/scan_reorder.tcl
source flow/tree_repair.tcl
